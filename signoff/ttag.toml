# The 850 MHz grade, judged on the layout that is built for 1000 MHz.
include = ["signoff/ttag.limits.toml", "signoff/ttag_layout.toml"]
design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/ttag_func.sdc"]
vars = { GRADE = "850" }

[[mode]]
name = "shift"
sdc = ["constraints/ttag_shift.sdc"]
vars = { GRADE = "850" }
