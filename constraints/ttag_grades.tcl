# SPEED GRADES
# Core clock period and clk port budgets in ps for each grade, named by its
# frequency in MHz. The 1000 MHz budgets take the 850 MHz budgets' share of the
# cycle, rounded up to the next ps. Uncertainty and derates are the same in
# both grades. GRADE comes from the flow's settings or from the sign-off
# configuration's mode variables.
dict set grades 850 {period 1176 request 530 quad 470 miss_out 590 fill_in 640 load 590 scan_in 530 scan_out 471}
dict set grades 1000 {period 1000 request 451 quad 400 miss_out 502 fill_in 545 load 502 scan_in 450 scan_out 400}

if {![info exists ::env(GRADE)]} {
    error "GRADE is not set: give 850 or 1000"
}
if {![dict exists $grades $::env(GRADE)]} {
    error "GRADE $::env(GRADE) is not a speed grade: give 850 or 1000"
}
set grade [dict get $grades $::env(GRADE)]
