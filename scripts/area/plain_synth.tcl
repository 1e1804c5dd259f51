yosys -import

set lib_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set std_lib $lib_dir/sg13g2_stdcell_slow_1p08V_125C.lib
set rtl_dir [expr {[info exists ::env(PLAIN_RTL)] ? $::env(PLAIN_RTL) : "rtl"}]

# SOURCES
read_liberty -lib $sram_dir/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty -lib $std_lib

set packages [list $rtl_dir/pimc_pkg.sv]
set sources [lsort [glob $rtl_dir/pimc_branch*.sv]]
lappend sources $rtl_dir/pimc_icg.sv $rtl_dir/pimc_reset_sync.sv $rtl_dir/pimc_sram_256x32.sv
read_slang -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions --top pimc_branch \
  --blackboxed-module RM_IHPSG13_1P_256x32_c2_bm_bist --blackboxed-module sg13g2_slgcp_1 \
  {*}$packages {*}$sources
setattr -unset init

# MAPPING
synth -top pimc_branch
dfflibmap -liberty $std_lib -dont_use sg13g2_lgcp_1 -dont_use sg13g2_sighold -dont_use sg13g2_dfrbp_2
abc -D 7000 -liberty $std_lib -dont_use sg13g2_lgcp_1 -dont_use sg13g2_sighold -dont_use sg13g2_dfrbp_2
opt_clean -purge

# REPORTS
tee -o $::env(PLAIN_OUT)/stat.txt stat -liberty $std_lib
tee -q -o $::env(PLAIN_OUT)/stat.json stat -json -liberty $std_lib
write_verilog -noattr $::env(PLAIN_OUT)/plain.v
