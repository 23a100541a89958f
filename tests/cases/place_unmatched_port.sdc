source $::env(PROJECT_ROOT)/constraints/topaz_slice/func.sdc

# LOAD ON A PORT PATTERN OF NO PORT
set_load -pin_load 5 [get_ports bk_write_data*]
