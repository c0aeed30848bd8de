# TopMetal2 space beside wide lines (the kit's rule TM2.bR)
#
# The kit's rule: "Min. space of TopMetal2 lines if, at least one line is
# wider than 5.0 um and the parallel run is more than 50.0 um is 5.00 um".
# The kit's main deck measures it as the separation between TopMetal2 and
# its own wide part, which reports nothing where the two overlap, so two
# wide lines 2 um apart over hundreds of microns pass it. Here the space
# between TopMetal2 shapes is measured first, over runs of more than 50 um,
# and a pair counts when either of its edges lies on a part wider than
# 5 um. Run by sign-off on the whole GDS (source and report are given).

source($input, $top_cell)
report("TopMetal2 space beside wide lines", $report)
deep

space = 5.0
wide_width = 5.0
run_length = 50.0

topmetal2 = input(134, 0).merged
# Parts wider than 5 um: what survives shrinking by half that width and growing back
wide = topmetal2.sized(-(wide_width / 2).um).sized((wide_width / 2).um)
# Space under 5 um between facing edges that run alongside for more than 50 um
close = topmetal2.space(space.um, projection, projection_limits((run_length + 0.001).um, nil))
# A pair counts when its marker touches a wide part
markers = close.polygons.interacting(wide.sized(0.005.um))
markers.output("TM2.bR", "Min. space of TopMetal2 beside a line wider than #{wide_width} um, over a parallel run of more than #{run_length} um, is #{space} um")
