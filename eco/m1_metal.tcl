# ----------------------------------------------------------------------------
# m1_metal.tcl : change order M1 on the register file's spares
# ----------------------------------------------------------------------------
# Sourced by flow/metal_eco.tcl. The nets named here are those of release
# 1.1's routed base, which the build compares with its committed digest
# before this runs, so the names of synthesis stand.
#
#   _050626_  START not accepted: !(CTRL write with START, !BUSY, core up)
#   _000209_  done event without abort (sets DONE)
#   _051272_  !(done event with abort)
#   _003252_  START_IGNORED's next state
#   _029777_  ID selected (word address 0)
#   _029757_  !(DETECT selected & threshold bit 1), into ahb_hrdata[1]'s AND
#
# done_next, aborted_next and the irq register's inputs keep their RTL
# names. An accepted START selects each flag's set term alone, so an event
# in the same cycle still wins, and irq takes the new flags through its
# existing gates.
set patch_unit u_regfile

# ============================================================================
# START clears DONE, ABORTED and START_IGNORED
# ============================================================================
spare abort_event sg13g2_inv_2 {A _051272_} {Y u_regfile.m1_abort_event}
spare done_next sg13g2_mux2_1 \
    {A0 _000209_ A1 u_regfile.done_next S _050626_} {X u_regfile.m1_done_next}
spare aborted_next sg13g2_mux2_1 \
    {A0 u_regfile.m1_abort_event A1 u_regfile.aborted_next S _050626_} {X u_regfile.m1_aborted_next}
set ignored [spare ignored_next sg13g2_mux2_1 \
    {A0 tie A1 _003252_ S _050626_} {X u_regfile.m1_start_ignored_next}]

rewire u_regfile.done_flag          D  u_regfile.m1_done_next
rewire u_regfile.aborted_flag       D  u_regfile.m1_aborted_next
rewire u_regfile.start_ignored_flag D  u_regfile.m1_start_ignored_next
rewire _106762_                     A  u_regfile.m1_done_next
rewire _106763_                     A1 u_regfile.m1_aborted_next

# ============================================================================
# ID reads 0x4F54_0002
# ============================================================================
# Bit 0 loses the ID term of its a21oi, held low by the START_IGNORED mux's
# own tie. Bit 1 gains it through an a21oi in place of the nand2 that fed
# its AND, with the same two inputs.
rewire _106404_ B1 [tie_of $ignored]
release _081072_ Y
spare id_bit_1 sg13g2_a21oi_1 {A1 _029756_ A2 {cfg_threshold\[1\]} B1 _029777_} {Y _029757_}
