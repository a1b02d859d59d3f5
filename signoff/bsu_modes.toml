[[mode]]
name = "func"
sdc = ["constraints/bsu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bsu_shift.sdc"]
