=============================
Friedberg-PRE design review
=============================

1 Scope
=======

The plan was reviewed against the requirements before design work, by
reviewers who had no part in it. Each finding below was worked as a concrete
failing case, and the plan or the specification was changed where a fix is
given. A second set of cases (S1 to S6) came from a later reading of the plan
and the requirements. The last column names the testbench run (``test=NAME``)
or the run record in ``runs/`` that covers the finding.

2 Findings
==========

The findings of the plan review are listed below.

=====  ====================================================  ========  ================================================================  =====================================
id     failing case                                          severity  fix or reason for none                                            covered by
=====  ====================================================  ========  ================================================================  =====================================
R1     A reset of one domain alone leaves the other side of  high      Every crossing is cleared by either domain's reset through the    ``test=reset_core``,
       a crossing stale: 23 stale FIFO entries popped, a               domain links, with a third flop before every compare so the link  ``test=reset_ahb``, ``test=reset_dm``
       done toggle seen as an event, no ERROR possible.                falls first. ``dm_ready`` stays low until both FIFO sides are up.
R2     Bin 255 at three lanes needs three words in one       high      Each combiner bank holds 192 contiguous subcarriers, and each     ``test=workload`` (FIGURE
       cycle, so the profile takes 49,536 cycles.                      lane has a second operand select for its own bank in the last     profile_cycles), profile compared
                                                                       pass. The design is built with two lanes, which need no split;    with the model
                                                                       the split stays in the RTL for three lanes and is not exercised
                                                                       by the testbench.
R3     Registers at the bank inputs make the capture read    medium    The read address goes from the reader's register to the macro     assertions in ``bank_mux`` and
       five cycles against a bound of four.                            pins with no register between.                                    ``delay_sweep``, placed slow-corner
                                                                                                                                         timing of both paths
R4     SRAM input hold at the slow corner (0.85 to 0.99 ns)  medium    Each macro is clocked about 0.5 ns before its neighbouring        hold at slow and fast corners on every
       is not budgeted, about 1,200 delay cells.                       registers, and the remaining delay cells are in the cell budget.  macro pin, first clock-tree run
R5     48-bit lane accumulators wrap on a full-scale bin.    medium    50-bit accumulators and bin-255 adder; the power scaling is       ``test=full_scale``
                                                                       POWER_SHIFT with saturation to 16 bits.
R6     A synchronized AHB reset loses the write in the       medium    ``ahb_hresetn`` is used directly and timed by recovery and        ``test=reset_ahb``
       first cycle after release.                                      removal against the AHB input budget.
R7     Synthesis ties the test enable of inserted clock      medium    The synthesis script connects every inserted gate's test enable   ``scripts/scan_flush.sh``, shift
       gates low, so flops miss shift clocks.                          to ``scan_en``.                                                   through every chain
R8     The ECO clip bit has no crossing and no spare room    medium    The ECO carries the clip event by its own toggle and              ECO sign-off run and its bench run
       at the register file.                                           synchronizer; spares and free sites are kept at the register
                                                                       file, the capture writer and the combiner.
R9     Cell area and flop count are under-estimated.         low       The plan assumes 0.60 mm2 and about 6,000 flops, and the outline  first synthesis run record
                                                                       is derived from the first synthesis.
R10    The cells limit is twice the estimate.                low       No change: the estimate moves by half with synthesis settings,    first synthesis run record
                                                                       and the limit is a ceiling against growth.
R11    Two resets are not on the west edge.                  low       No change: each reset goes with the interface of its domain.      floorplan check in CI
=====  ====================================================  ========  ================================================================  =====================================

3 Second review
===============

The cases of the second reading are listed below with their outcome.

=====  ====================================================  ========  ================================================================  =====================================
id     failing case                                          severity  fix or reason for none                                            covered by
=====  ====================================================  ========  ================================================================  =====================================
S1     Occasions are summed without a common phase           high      From the second occasion on, hop 0's pilots are correlated with   ``test=occasion_flip``, model test
       reference, so a half-turn carrier phase between two             the stored sums and the whole occasion is turned by the phase of
       occasions cancels the path.                                     the correlation (specification, section 4.5).
S2     A foreign reset clears crossing flops asynchronously  medium    A foreign reset reaches a domain only through its link, which is  ``test=reset_core``,
       under running logic, so state machines can capture              synchronized, and clears the crossing flops and closes the port   ``test=reset_dm``
       a change inside their setup window.                             synchronously.
S3     A reset of one domain during capture shifts the       medium    Any single-domain reset aborts the measurement and sets ABORTED   ``test=reset_dm``,
       stored elements or leaves the block busy.                       where the register file survives; the writer then waits for hop   ``test=reset_core``
                                                                       0, symbol 0 of a new measurement.
S4     Combiner words that a pilot pattern never writes      medium    The three combiner banks are cleared in parallel (192 cycles)     ``test=cell_change``
       keep the previous cell's sums.                                  before the first occasion of every measurement.
S5     Elements captured while a sweep runs belong to a      low       Capture only for a running measurement, starting at hop 0,        ``test=stalls``
       measurement that cannot have started yet.                       symbol 0 after the start has reached the core; every other
                                                                       element is accepted and discarded (interface, section 5).
S6     The clip toggle can lose an even number of clip       medium    Not built yet. The ECO keeps a pending clip flag in ``clk_core``  ECO bench run (planned)
       events that follow each other closely.                          and sends a new toggle only after ``hclk`` has acknowledged the
                                                                       last (specification, section 8).
=====  ====================================================  ========  ================================================================  =====================================
