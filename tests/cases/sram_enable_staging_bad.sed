s/assign staging_enable = stage5_valid | pick_dispatch | pick_map;/assign staging_enable = 1'b1;/
