# MASKS OF REVISION B
# B may differ from the released top's GDS on metal and via layers alone. The
# comparison flattens both tops, the slices included, and names each layer
# from the kit's layer map.
REV_B_GDS ?= $(REV_B_DIR)/$(REV_B_STAGE).gds
BASE_GDS ?= $(TOP_DIR)/final.gds
MASK_REPORT ?= $(dir $(REV_B_GDS))reports/mask_compare.txt
mask_compare = $(PYTHON_EXE) scripts/mask_compare.py --platform $(PLATFORM_DIR) --threads $(THREADS)

.PHONY: mask-compare mask-compare-selftest rev-b-config rev-b-config-check rev-b-config-selftest

mask-compare:
	@mkdir -p $(dir $(MASK_REPORT))
	@$(mask_compare) --report $(MASK_REPORT) $(REV_B_GDS) $(BASE_GDS)

# The bad layouts are made from the released GDS at test time: a logic cell
# moved by one site, copies with another top cell, another database unit and
# a layer that the kit does not name, half of the file and a text file. Each
# must fail for its own reason. The copies are removed afterwards, since each
# is as large as the top.
MASK_BAD_DIR := build/mask_compare_bad

# $(call mask_bad_case,NAME,REASON)
define mask_bad_case
	@$(mask_compare) $(MASK_BAD_DIR)/$1.gds $(BASE_GDS) > $(MASK_BAD_DIR)/$1.log 2>&1; status=$$?; \
	  verdict=$$(tail -n 1 $(MASK_BAD_DIR)/$1.log); \
	  if [ $$status -eq 0 ]; then echo "FAIL mask-compare-selftest: the $1 layout passed"; exit 1; fi; \
	  case "$$verdict" in \
	    "FAIL mask_compare: "*"$2"*) echo "$1: $$verdict" ;; \
	    *) echo "FAIL mask-compare-selftest: the $1 layout failed for another reason, see $(MASK_BAD_DIR)/$1.log"; exit 1 ;; \
	  esac
endef

mask-compare-selftest:
	@rm -rf $(MASK_BAD_DIR) && mkdir -p $(MASK_BAD_DIR)
	@for change in moved renamed rescaled unmapped; do \
	  $(PYTHON_EXE) tests/cases/mask_compare_bad_layout.py $$change $(BASE_GDS) $(MASK_BAD_DIR)/$$change.gds || exit 1; \
	done
	@head -c $$(( $$(stat -c %s $(BASE_GDS)) / 2 )) $(BASE_GDS) > $(MASK_BAD_DIR)/truncated.gds
	@echo "boreray_kve" > $(MASK_BAD_DIR)/text.gds
	$(call mask_bad_case,moved,not interconnect: )
	$(call mask_bad_case,renamed,top cell )
	$(call mask_bad_case,rescaled,database unit )
	$(call mask_bad_case,unmapped,not in the kit's layer map: 240/0)
	$(call mask_bad_case,truncated,cannot read )
	$(call mask_bad_case,text,cannot read )
	@rm -f $(MASK_BAD_DIR)/*.gds
	@echo "PASS mask-compare-selftest: 6 bad layouts rejected, each for its own reason"

# SIGN-OFF CONFIGURATION OF REVISION B
# B's configuration is generated from the top's, so that it keeps the top's
# modes, port budgets, macros, crossings and power.
REV_B_CONFIG := signoff/boreray_kve_rev_b.toml
rev_b_config = python3 scripts/rev_b_config.py signoff/boreray_kve.toml

rev-b-config:
	$(rev_b_config) --out $(REV_B_CONFIG)
	signoff validate $(REV_B_CONFIG)

rev-b-config-check:
	@$(rev_b_config) --check $(REV_B_CONFIG)
	@signoff validate $(REV_B_CONFIG)

# The bad cases are the committed file with one goal edited, which the check
# must find, and the top's file without [files], which the generator must
# refuse.
REV_B_CONFIG_BAD := build/rev_b_config_bad

rev-b-config-selftest:
	@rm -rf $(REV_B_CONFIG_BAD) && mkdir -p $(REV_B_CONFIG_BAD)
	@sed -f tests/cases/rev_b_config_edited.sed $(REV_B_CONFIG) > $(REV_B_CONFIG_BAD)/edited.toml
	@! cmp -s $(REV_B_CONFIG) $(REV_B_CONFIG_BAD)/edited.toml || \
	  { echo "FAIL rev-b-config-selftest: tests/cases/rev_b_config_edited.sed changed nothing"; exit 1; }
	@if $(rev_b_config) --check $(REV_B_CONFIG_BAD)/edited.toml > $(REV_B_CONFIG_BAD)/edited.log; then \
	  echo "FAIL rev-b-config-selftest: an edited copy passed the check"; exit 1; fi
	@grep -q '^FAIL rev_b_config: .* differs from the output of' $(REV_B_CONFIG_BAD)/edited.log || \
	  { echo "FAIL rev-b-config-selftest: the edited copy failed for another reason, see $(REV_B_CONFIG_BAD)/edited.log"; exit 1; }
	@sed -f tests/cases/rev_b_config_no_files.sed signoff/boreray_kve.toml > $(REV_B_CONFIG_BAD)/no_files.toml
	@if python3 scripts/rev_b_config.py $(REV_B_CONFIG_BAD)/no_files.toml > $(REV_B_CONFIG_BAD)/no_files.log; then \
	  echo "FAIL rev-b-config-selftest: a top without [files] was rewritten"; exit 1; fi
	@grep -q '^FAIL rev_b_config: .* has \[files\] \[\]' $(REV_B_CONFIG_BAD)/no_files.log || \
	  { echo "FAIL rev-b-config-selftest: the top without [files] failed for another reason, see $(REV_B_CONFIG_BAD)/no_files.log"; exit 1; }
	@echo "PASS rev-b-config-selftest: an edited copy and a top without [files] rejected"
