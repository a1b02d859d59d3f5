[[mode]]
name = "func"
sdc = ["constraints/bsu2_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bsu2_shift.sdc"]
