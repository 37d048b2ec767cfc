# The 1000 MHz grade. Its design description is design.json with the core
# clock at 1.0 ns, written by scripts/grade_design.py (make grade-designs).
include = ["signoff/ttag_1ghz.limits.toml", "signoff/ttag_layout.toml"]
design = "build/ttag/design_1000.json"

[[mode]]
name = "func"
sdc = ["constraints/ttag_func.sdc"]
vars = { GRADE = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/ttag_shift.sdc"]
vars = { GRADE = "1000" }
