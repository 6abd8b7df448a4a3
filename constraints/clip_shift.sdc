# ----------------------------------------------------------------------------
# clip_shift.sdc : shift mode of the clip revision of otdoa_rx
# ----------------------------------------------------------------------------
source constraints/shift.sdc
source constraints/clip.sdc
