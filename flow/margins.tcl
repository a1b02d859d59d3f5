# setup margins by stage
# Each is the slow-corner setup slack that the stage showed above sign-off's
# extracted slack in the first whole sign-off run (run f01), rounded up to
# 0.05 ns. A stage repairs setup to its margin, so that the design closes
# at sign-off when every stage keeps it.
set setup_margin_of(synthesis) 1.50
set setup_margin_of(placement) 0.85
set setup_margin_of(clock_tree) 0.50
# At global route the margin is instead the largest slack that the estimate
# took from one of the twenty worst paths against extraction (0.75 ns, run
# record Closure of the global-route figures), rounded up. Repair then
# reaches every path that the estimate may call worst, and strengthens its
# weak drivers, whose delay the estimate's spread moves most.
set setup_margin_of(global_route) 0.80

proc check_margin {stage wns} {
  set margin $::setup_margin_of($stage)
  if {$wns >= $margin} {
    puts "margin $stage: setup $wns ns keeps the margin of $margin ns"
  } else {
    puts "margin $stage: setup $wns ns is [format %.3f [expr {$margin - $wns}]] ns short of the margin of $margin ns"
  }
}

# electrical margins from placement on
# Repair keeps slews to 40% of the library's 2.5 ns limit and loads to half
# of each cell's limit (0.15 pF for a drive of one). A weak cell near the
# library's limits turns the spread of the wire estimate into delay: in run
# f03 an a22oi_1 into 0.17 pF at a 2.17 ns slew read 0.34 ns worse at global
# route than once extracted.
set slew_margin 60
set cap_margin 50

# weak buffers kept out of repair
# Setup repair chose buffers of drive one for nets of up to 0.19 pF, whose
# delay then follows the spread of the wire estimate.
set repair_dont_use {sg13g2_buf_1}

# margins of a speed grade
if {[info exists ::env(GRADE_MARGINS)]} { source $::env(GRADE_MARGINS) }
