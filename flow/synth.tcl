# ----------------------------------------------------------------------------
# synth.tcl  Yosys synthesis of katun_aoe to ASAP7 cells
# ----------------------------------------------------------------------------

yosys -import

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set top     $::env(DESIGN_NAME)

set dont_use {}
foreach pattern $::env(DONT_USE_CELLS) {
    lappend dont_use -dont_use $pattern
}
set liberty {}
foreach lib $::env(LIB_FILES) {
    lappend liberty -liberty $lib
}

# ----------------------------------------------------------------------------
# Read
# ----------------------------------------------------------------------------
read_liberty -overwrite -setattr liberty_cell -lib {*}$::env(LIB_FILES)

set slang_args [list -D SYNTHESIS --keep-hierarchy --ignore-assertions --top $top]
foreach dir [split [string trim $::env(VERILOG_INCLUDE_DIRS)]] {
    if {$dir ne ""} {
        lappend slang_args -I$dir
    }
}
foreach macro $::env(MACRO_NAMES) {
    lappend slang_args --blackboxed-module $macro
}
read_slang {*}$slang_args {*}$::env(VERILOG_FILES)

# The cells have no power-up value, so initial values are dropped.
setattr -unset init

hierarchy -check -top $top

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------
# No clockgate pass: the RTL instantiates its own gates with the test enable
# on scan_en, and an inferred gate would have its test enable tied low.
synth -flatten -top $top -run :fine -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top $top -run fine: -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete {t:$print}
opt -purge

if {$::env(LATCH_MAP_FILE) ne ""} {
    techmap -map $::env(LATCH_MAP_FILE)
}

# ----------------------------------------------------------------------------
# Flip-flops
# ----------------------------------------------------------------------------
# Each flop is named after the register bit it holds, before mapping, so the
# netlist can be matched against the RTL register by register.
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}
dfflibmap -liberty $::env(DFF_LIB_FILE) {*}$dont_use
opt

# ----------------------------------------------------------------------------
# Logic mapping
# ----------------------------------------------------------------------------
setundef -zero

set constraints $::env(OBJECTS_DIR)/abc.constr
file mkdir $::env(OBJECTS_DIR)
set handle [open $constraints w]
puts $handle "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $handle "set_load $::env(ABC_LOAD_IN_FF)"
close $handle

abc -script $::env(SCRIPTS_DIR)/abc_speed.script {*}$liberty {*}$dont_use \
    -constr $constraints -D $::env(ABC_CLOCK_PERIOD_IN_PS)

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# ----------------------------------------------------------------------------
# Reports and netlist
# ----------------------------------------------------------------------------
file mkdir $reports
tee -o $reports/synth_check.txt check
tee -o $reports/synth_stat.txt stat {*}$liberty
check -assert -mapped

write_verilog -nohex -nodec $results/1_2_yosys.v
