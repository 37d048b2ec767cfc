source $::env(FLOW_DIR)/load.tcl
read_db $::env(STAGE_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl

set failures 0
proc verdict {name problems} {
    global failures
    if {[llength $problems] == 0} {
        puts "PASS $name"
    } else {
        incr failures
        puts "FAIL $name: [llength $problems] problems"
        foreach problem [lrange $problems 0 19] {
            puts "    $problem"
        }
    }
}

# SDC NAMES
# Every name in an SDC must match an object. OpenSTA only warns on one that
# doesn't, so the warnings are collected here.
utl::teeStringBegin
read_sdc $::env(SDC_FILE)
set messages [utl::teeStringEnd]
verdict "sdc $::env(SDC_FILE)" [regexp -all -inline -line {^.*(WARNING|ERROR) STA.*$} $messages]

if {$::env(MODE) eq "shift"} {
    exit $failures
}

# CONSTRAINED ENDPOINTS
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set messages [utl::teeStringEnd]
# Spare flops have their clock tied low until a fix uses them, so their clock
# pins alone are let through as unclocked.
set lines [lsearch -all -inline -not [split [string trim $messages] "\n"] ""]
set spare_clocks [llength [lsearch -all -regexp $lines {^\s*spare_g[0-9]+_ff[0-9]+/CLK$}]]
set lines [lsearch -all -inline -not -regexp $lines {^\s*spare_g[0-9]+_ff[0-9]+/CLK$}]
set lines [lsearch -all -inline -not -exact $lines "Warning: There are $spare_clocks unclocked register/latch pins."]
puts "check_setup: $spare_clocks spare flop clock pins tied low"
verdict "check_setup" $lines

# MACROS
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
set problems {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    lappend macros $inst
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        lappend problems "$name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend problems "$name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend problems "$name is off the manufacturing grid"
    }
}
foreach first $macros {
    set a [$first getBBox]
    foreach second $macros {
        set b [$second getBBox]
        if {[$first getId] < [$second getId] && [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax]
                && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend problems "[$first getName] overlaps [$second getName]"
        }
    }
}
verdict "macro placement" $problems

# SUPPLIES
set problems {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $expected} {
            lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
        }
    }
}
# Cells are not on rows yet, so the grid is checked without them.
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message] || !$message} {
        lappend problems "$net fails check_power_grid"
    }
}
verdict "supplies" $problems

exit $failures
