# ROW DERIVATIVE CONFIGURATION
# The strip's height is the layout's own setting. Another height is tried in a
# copy of its own, for example:
# make row-config row-config-check ROW_STRIP_HEIGHT=55.0 ROW_CONFIG=build/row_config_55/boreray_kve_row.toml
ROW_CONFIG ?= signoff/boreray_kve_row.toml
ROW_CONFIG_STRIP = --strip $(ROW_STRIP_HEIGHT)

.PHONY: row-config row-config-check row-config-selftest

row-config:
	@mkdir -p $(dir $(ROW_CONFIG))
	python3 scripts/row_config.py signoff/boreray_kve.toml $(ROW_CONFIG_STRIP) --out $(ROW_CONFIG)

row-config-check:
	@python3 scripts/row_config.py signoff/boreray_kve.toml $(ROW_CONFIG_STRIP) --check $(ROW_CONFIG)
	@signoff validate $(ROW_CONFIG)

# The bad cases are the configuration with the die one row lower than the
# generator makes it, which the check must find, and a top whose slice run the
# generator cannot find. The line that the check must name is the
# configuration's own die height.
ROW_CONFIG_BAD := build/row_config_bad

row-config-selftest:
	@rm -rf $(ROW_CONFIG_BAD) && mkdir -p $(ROW_CONFIG_BAD)
	@awk -f tests/cases/row_config_lower_die.awk $(ROW_CONFIG) > $(ROW_CONFIG_BAD)/edited.toml
	@! cmp -s $(ROW_CONFIG) $(ROW_CONFIG_BAD)/edited.toml || \
	  { echo "FAIL row-config-selftest: tests/cases/row_config_lower_die.awk changed nothing in $(ROW_CONFIG)"; exit 1; }
	@if python3 scripts/row_config.py signoff/boreray_kve.toml $(ROW_CONFIG_STRIP) --check $(ROW_CONFIG_BAD)/edited.toml \
	  > $(ROW_CONFIG_BAD)/edited.log; then echo "FAIL row-config-selftest: an edited copy passed the check"; exit 1; fi
	@grep -q '^FAIL row_config: .* differs from the output of' $(ROW_CONFIG_BAD)/edited.log || \
	  { echo "FAIL row-config-selftest: the edited copy failed for another reason, see $(ROW_CONFIG_BAD)/edited.log"; exit 1; }
	@height=$$(awk '/^figure = "die_height_um"$$/ { goal = 1 } goal && /^min = / { print $$3; exit }' $(ROW_CONFIG)); \
	  [ -n "$$height" ] && grep -qxF "+min = $$height" $(ROW_CONFIG_BAD)/edited.log || \
	  { echo "FAIL row-config-selftest: the check did not name the die height $$height, see $(ROW_CONFIG_BAD)/edited.log"; exit 1; }
	@grep -v '^slice_run = ' signoff/boreray_kve.toml > $(ROW_CONFIG_BAD)/no_slice_run.toml
	@if python3 scripts/row_config.py $(ROW_CONFIG_BAD)/no_slice_run.toml $(ROW_CONFIG_STRIP) > $(ROW_CONFIG_BAD)/no_slice_run.log; then \
	  echo "FAIL row-config-selftest: a top without its slice run was rewritten"; exit 1; fi
	@grep -q "^FAIL row_config: .* holds 0 copies of 'slice_run" $(ROW_CONFIG_BAD)/no_slice_run.log || \
	  { echo "FAIL row-config-selftest: the top without its slice run failed for another reason, see $(ROW_CONFIG_BAD)/no_slice_run.log"; exit 1; }
	@echo "PASS row-config-selftest: a copy of $(ROW_CONFIG) with the die one row lower and a top without its slice run rejected"
