[[mode]]
name = "func"
sdc = ["constraints/bsu150_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bsu150_shift.sdc"]
