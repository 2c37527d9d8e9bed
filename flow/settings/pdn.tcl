# Power grid settings

set rail_width 0.44
# Keep each net's TopMetal1 straps 37.8 um apart, because the Metal1 rails between them are resistive.
# At 75.6 um a dense mixer row at the core's west edge dropped 7.3% under default activity.
set topmetal1_strap_width 3.0
set topmetal1_strap_pitch 37.8
set macro_strap_width 2.0
set macro_strap_pitch 20.0
