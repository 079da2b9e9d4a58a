# gatesyn script: the area of each unit, from a synthesis that keeps the hierarchy

set_thread_count 8

set kit $::env(PLATFORM_DIR)/lib/NLDM
read_liberty $kit/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz
read_liberty $kit/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz
read_liberty $kit/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz
read_liberty $kit/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz
read_liberty $kit/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
read_liberty $kit/fakeram_256x64.lib
set_dont_use {DFFHQx4_* DFFLQ* DHL* DLL* SDF* *x1p*_ASAP7* *xp*_ASAP7*}

set parameters {}
foreach word $::env(SYN_PARAMS) { lappend parameters -parameter $word }
set_keep_hierarchy -all
read_rtl -top $::env(SYN_TOP) {*}$parameters {*}$::env(SYN_FILES)

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
read_sdc -read_dir /opt/signoff -read_dir [pwd] $::env(SYN_SDC)

synthesize
report_cell_usage > $::env(SYN_OUT)/units.rpt
