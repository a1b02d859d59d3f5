# release 1.0's final layout as a database for the derivative's frozen check
# The database is written by the OpenROAD that sign-off runs, from release
# 1.0's final DEF with its own 256-word macro views, so that the check finds
# every master in the database itself. The layout tool's own database has a
# newer schema, which that OpenROAD refuses.
source flow/kit.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_def $::env(FROZEN_DEF)
write_db $::env(FROZEN_DB)
