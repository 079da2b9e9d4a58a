# gatesyn script: a metal revision's patch logic mapped onto the spare cells' masters alone

set_thread_count 1

set kit $::env(PLATFORM_DIR)/lib/NLDM
read_liberty $kit/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz
read_liberty $kit/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz
read_liberty $kit/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz
read_liberty $kit/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz

# every master but the spare gates is barred
set_dont_use *
unset_dont_use $::env(PATCH_CELLS)

read_rtl -top $::env(PATCH_TOP) $::env(PATCH_FILE)
synthesize -goal area
report_cell_usage > $::env(PATCH_OUT).cells
write_netlist $::env(PATCH_OUT)
