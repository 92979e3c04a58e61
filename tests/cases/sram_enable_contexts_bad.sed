s/assign context_enable = intake_writing | load_read | save_write;/assign context_enable = 1'b1;/
