# ----------------------------------------------------------------------------
# clip_func.sdc : func mode of the clip revision of otdoa_rx
# ----------------------------------------------------------------------------
source constraints/func.sdc
source constraints/clip.sdc
