yosys -import

set out_dir $::env(STAGE_DIR)
set libs [concat $::env(SYNTH_LIB_FILES)]
set dont_use {}
foreach pattern $::env(SYNTH_DONT_USE) {
    lappend dont_use -dont_use $pattern
}

# READ
foreach lib $libs {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
}
read_slang --top $::env(DESIGN_NAME) {*}$::env(RTL_FILES)
hierarchy -check -top $::env(DESIGN_NAME)

# GENERIC SYNTHESIS
synth -top $::env(DESIGN_NAME) -flatten -noabc

# The RTL's assertions are for simulation only.
chformal -remove
delete {t:$print}
opt_clean -purge

# REGISTER NAMES
# Flops take the name of the register they drive, so equivalence and scan
# can match them to the RTL.
splitnets
yosys rename -wire t:*DFF*

# FLOPS
# The stock adder map (FAx1, HAxp5) is slower at this clock than ABC's own
# gates, so adders go to ABC with the rest of the logic.
dfflibmap -liberty $::env(SYNTH_DFF_LIB) {*}$dont_use
opt

# LOGIC
setundef -zero
set liberty_args {}
foreach lib $libs {
    lappend liberty_args -liberty $lib
}
source [file join $::env(FLOW_DIR) .. constraints ttag_grades.tcl]
abc -script $::env(FLOW_DIR)/abc_delay.script -D [dict get $grade period] {*}$liberty_args {*}$dont_use
splitnets
opt_clean -purge

# TIES
hilomap -singleton -hicell $::env(TIEHI_CELL) H -locell $::env(TIELO_CELL) L
insbuf -buf BUFx2_ASAP7_75t_R A Y

# REPORTS
tee -o $out_dir/check.rpt check
check -assert -mapped
set stat_args {}
foreach lib $libs {
    lappend stat_args -liberty $lib
}
tee -o $out_dir/cells.rpt stat {*}$stat_args

write_verilog -noattr -noexpr -nohex -nodec $out_dir/$::env(DESIGN_NAME).v
