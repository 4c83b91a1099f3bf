#!/bin/sh
# ----------------------------------------------------------------------
# synth.sh
# Trial synthesis and slow-corner timing of odm_ldl
# ----------------------------------------------------------------------

set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
build="${LDL_BUILD:-$root/build/ldl}/synth"
liberty="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
mkdir -p "$build"
cd "$root"

# ======================================================================
# Synthesis
# ======================================================================

# Plain Yosys by default, or the block's own ORFS settings with "orfs"
if [ "$1" = orfs ]; then
  work="$build/orfs"
  mkdir -p "$work"
  cat > "$work/config.mk" <<MK
export PLATFORM               = ihp-sg13g2
export DESIGN_NAME            = odm_ldl
export DESIGN_NICKNAME        = odm_ldl
export VERILOG_FILES          = $root/rtl/odm_mul.sv $root/rtl/odm_adder.sv $root/rtl/odm_ldl.sv
export SDC_FILE               = $work/odm_ldl.sdc
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_ARGS             = -booth -noabc
export ABC_AREA               = 1
export ABC_CLOCK_PERIOD_IN_PS = 7142
export SYNTH_HIERARCHICAL     = 0
export SYNTH_OPT_HIER         = 1
MK
  echo "create_clock -name core_clk -period 7.142 [get_ports clk]" > "$work/odm_ldl.sdc"
  make -C "$FLOW_HOME" DESIGN_CONFIG="$work/config.mk" WORK_HOME="$work" NUM_CORES=2 synth \
    > "$work/make.log" 2>&1
  netlist="$work/results/ihp-sg13g2/odm_ldl/base/1_2_yosys.v"
  cp "$work/reports/ihp-sg13g2/odm_ldl/base/synth_stat.txt" "$build/stat.txt"
else
  yosys -q -l "$build/yosys.log" -p "
    read_slang rtl/odm_mul.sv rtl/odm_adder.sv rtl/odm_ldl.sv
    synth -top odm_ldl -booth -flatten
    dfflibmap -liberty $liberty
    abc -D 6500 -liberty $liberty
    opt_clean -purge
    hilomap -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
    tee -o $build/stat.txt stat -liberty $liberty
    write_verilog -noattr $build/odm_ldl.v
  "
  netlist="$build/odm_ldl.v"
fi

# ======================================================================
# Timing
# ======================================================================

# Scan flops are not mapped here, so their mux (about 0.2 ns) is added to the
# 0.215 ns setup uncertainty. Fanout is buffered by repair_design without
# placement, so wire load is not counted, and paths must keep 0.3 ns for it.
lef="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef"
cat > "$build/sta.tcl" <<TCL
read_lef $lef/sg13g2_tech.lef
read_lef $lef/sg13g2_stdcell.lef
read_liberty $liberty
read_verilog $netlist
link_design odm_ldl
source $FLOW_HOME/platforms/ihp-sg13g2/setRC.tcl

create_clock -name core_clk -period 7.142 [get_ports clk]
set_clock_uncertainty -setup 0.415 [get_clocks core_clk]
set_timing_derate -late 1.05
set inputs [delete_from_list [all_inputs] [get_ports clk]]
set_input_delay 1.0 -clock core_clk \$inputs
set_output_delay 0 -clock core_clk [all_outputs]
set_load 0.01 [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_4 \$inputs
set_max_fanout 12 [current_design]
set_dont_use [get_lib_cells *tie*]

repair_design

report_checks -group_path_count 20 -endpoint_path_count 1 -unique_paths_to_endpoint -digits 3 -format end
report_checks -path_delay max -digits 3 -fields {net fanout}

# Stage from the pivot register to the normalizer
set pivot_flops [get_cells -of_objects [get_pins -of_objects [get_nets {pivot[*]}] -filter "direction == output"]]
report_checks -from \$pivot_flops -digits 3 -fields {net fanout}
set path [find_timing_paths -from \$pivot_flops -path_delay max]
puts "pivot stage slack [format %.3f [get_property \$path slack]]"

# Endpoints within 0.3 ns, named by register
foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max 0.3] {
  set cell [get_cells -of_objects [get_property \$path endpoint]]
  set net [get_nets -of_objects [get_pins -of_objects \$cell -filter "direction == output"]]
  puts "near [get_full_name \$net] [format %.3f [get_property \$path slack]]"
}

report_worst_slack -max -digits 3
report_tns -digits 3
report_design_area
TCL
openroad -no_init -threads 2 -exit "$build/sta.tcl" > "$build/sta.txt" 2>&1
grep "cells$\|Chip area" "$build/stat.txt" || true
grep "worst slack\|tns\|Design area\|pivot stage" "$build/sta.txt"
