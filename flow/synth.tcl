# Synthesis of one level, hierarchy kept so that every unit keeps its module name

set top $::env(DESIGN)
set build $::env(BUILD_DIR)
set period_ps $::env(ABC_PERIOD_PS)
set slow_lib $::env(SLOW_STDCELL_LIB)

# Kit cells and macros as black boxes
yosys read_liberty -lib $slow_lib
foreach lib $::env(SLOW_MACRO_LIBS) {
  yosys read_liberty -lib $lib
}

# Sources
set slang_args [list --top $top --ignore-assertions --keep-hierarchy]
foreach module $::env(BLACKBOX_MODULES) {
  lappend slang_args --blackboxed-module $module
}
yosys read_slang {*}$slang_args {*}$::env(RTL_FILES)
yosys hierarchy -check -top $top

# Instantiated clock gates, muxes and macros stay as written
yosys select -set kit_cells {t:sg13g2_* t:RM_IHPSG13_*}
yosys setattr -set keep 1 @kit_cells
yosys select -clear

# Generic synthesis, with Booth multipliers: a third fewer cells and shorter product paths
yosys synth -top $top -noabc -booth
yosys opt -purge

# Registers take the names of the signals they drive
yosys rename -wire -suffix _reg {t:$_*DFF*}

# Flops: only the plain reset flop, whose scan twin is sg13g2_sdfrbpq_1
set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_2 sg13g2_sdfbbp_1 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1}
set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}
yosys dfflibmap -liberty $slow_lib {*}$dont_use_args
yosys opt
yosys setundef -zero

# Combinational mapping for delay at the slow corner
set constr [open $build/abc.constr w]
puts $constr "set_driving_cell sg13g2_buf_4"
puts $constr "set_load 6.0"
close $constr
set abc_dont_use $dont_use_args
foreach cell {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1 sg13g2_antennanp} {
  lappend abc_dont_use -dont_use $cell
}
# Mapping with map (delay-driven, area recovered) rather than the default script,
# which gives slow logic with this library.
set abc_script "+strash;dch -f;map {D} -B 0.9;topo;upsize -c {D};dnsize -c {D};stime -p"
yosys abc -script $abc_script -liberty $slow_lib {*}$abc_dont_use -constr $build/abc.constr -D $period_ps

# Netlist clean-up
yosys splitnets
yosys opt_clean -purge
yosys hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
yosys insbuf -buf sg13g2_buf_1 A X
yosys check -assert

# Reports and netlist
set stat_args [list -top $top -hierarchy -liberty $slow_lib]
foreach lib $::env(SLOW_MACRO_LIBS) {
  lappend stat_args -liberty $lib
}
yosys tee -q -o $build/reports/synth_stat.txt stat {*}$stat_args
yosys write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
