s/assign config_pop = pop && head_type == TYPE_CONFIG;/assign config_pop = pop \&\& head_type == TYPE_CONFIG \&\& !field_code[15];/
