lassign $argv out_dir threads sources top
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set_thread_count $threads

# technology and libraries
read_lef $platform/lef/sg13g2_tech.lef
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib

# Scan flops are kept for the layout's scan swap, because synthesis would use them as enable flops.
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_ebufn_* sg13g2_einvn_* sg13g2_dlh* sg13g2_dll* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}

# design
read_rtl -top $top [split [string trim $sources]]
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
read_sdc -read_dir /opt/signoff constraints/func.sdc

# build
synthesize -stages $out_dir/stages
report_results
report_cell_usage -flat > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 > $out_dir/timing.rpt

# results
write_netlist -flat $out_dir/$top.v
write_hints $out_dir/hints
