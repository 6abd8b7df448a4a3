=============
Run table
=============

Every run that decided something is listed below, with a record in the
folder of its name. Timing is at the slow corner with OCV and uncertainty;
hold before the clock tree uses ideal clocks. Overflow and DRC are given once
the run reaches global and detailed routing; DRC counts the router checker's
markers in the sign-off run.

===================  ===========  ===========  ==========  ==========  ========  =====  ===========  ==================================
run                  stage        WNS (ns)     TNS (ns)    hold (ns)   overflow  DRC    cell area    note
===================  ===========  ===========  ==========  ==========  ========  =====  ===========  ==================================
r01_first_synth      placement    -2.61        -149.6      -0.53       -         -      1.096 mm2    three lanes, no repair
r02_two_lanes        placement    -0.385       -5.40       -0.456      -         -      0.965 mm2    two lanes, RTL timing fixes
r03_lane_region      placement    -0.112       -0.46       -0.381      -         -      0.965 mm2    lane region, vector CORDIC
r03_lane_region      clock tree   -0.512       -13.54      -0.005      -         -      0.965 mm2    core clock spread 1.32 ns
r03_lane_region      global rte   -            -           -           stopped   -      0.965 mm2    no convergence after 37 passes
r04_raised_row       placement    +0.201       0.000       -0.516      -         -      0.970 mm2    row raised, no region
r04_raised_row       clock tree   +0.310       0.000       +0.012      -         -      0.970 mm2    core clock spread 1.08 ns
r04_raised_row       global rte   -2.154       -102.2      -0.694      0         -      0.970 mm2    nets detour round the row
r05_channel_block    placement    +0.166       0.000       -0.454      -         -      0.970 mm2    upper channel kept free
r05_channel_block    clock tree   +0.277       0.000       -0.060      -         -      0.970 mm2    core clock spread 1.30 ns
r05_channel_block    global rte   -0.179       -2.49       -0.012      0         -      0.970 mm2    after repair (-1.023 before)
r05_channel_block    sign-off     -1.305       -58.18      -0.225      0         0      0.970 mm2    extracted, first full run
r06_eco              sign-off     -0.706       -4.20       -0.020      0         19627  0.970 mm2    ECO; patches lost on write
r07_eco              sign-off     -0.650       -3.69       -0.015      0         0      0.970 mm2    ECO, database before extraction
r08_rebuild          global rte   -2.304       -90.68      -0.514      -         -      0.980 mm2    stopped: SRAMs timed from reads
r08_rebuild          placement    +0.196       0.000       -0.533      -         -      0.980 mm2    new synthesis, mask per bank
r08_rebuild          clock tree   +0.328       0.000       -0.059      -         -      0.980 mm2    SRAMs before read/write regs
r08_rebuild          global rte   +0.057       0.000       -0.015      0         -      0.980 mm2    after repair (-0.534 before)
r08_rebuild          sign-off     +0.137       0.000       +0.013      0         0      0.980 mm2    54 SRAM input slews open
r09_second_pass      sign-off     +0.169       0.000       +0.014      0         0      0.980 mm2    ECO second pass, 11 slews open
r10_one_gate_level   placement    +0.198       0.000       -0.232      -         -      0.982 mm2    one gate level, port buffers
r10_one_gate_level   clock tree   +0.325       0.000       +0.012      -         -      0.982 mm2    stock tree, spread 0.833 ns
r10_one_gate_level   global rte   +0.042       0.000       +0.049      0         -      0.982 mm2    after repair (-1.678 before)
r11_pin_buffers      ECO          +0.123       -           -0.019      0         -      0.982 mm2    SRAM pins met, flow extraction
r11_pin_buffers      finish       +0.113       -           +0.034      0         -      0.982 mm2    last hold repair
r12_clean_first      clock tree   +0.286       0.000       +0.024      -         -      0.982 mm2    own trunk, spread 0.384 ns
r12_clean_first      global rte   -0.033       -0.03       +0.012      0         -      0.982 mm2    1,212 SRAM pins buffered
r12_clean_first      ECO          -0.942       -           +0.007      0         -      0.982 mm2    stopped: clock-gate enables
r13_eco_rerun        sign-off     +0.084       0.000       +0.004      0         -      0.982 mm2    patches lost, 2 caps, 4 clock pins
r14_clean_signoff    sign-off     +0.075       0.000       +0.007      0         0      0.982 mm2    one pin over cap; record stale
r15_clean_signoff    sign-off     -            -           -           0         -      0.982 mm2    r15a: antenna 211.86, cap 315.8 fF
r15_clean_signoff    sign-off     +0.179       0.000       +0.009      0         0      0.982 mm2    SIGNOFF PASS, figures recorded
r16_clip_eco         ECO trial    -1.266       -           -0.453      0         -      0.982 mm2    clip, rooms, on r14's database
r16_clip_eco         sign-off     -1.640       -5.095      +0.012      0         -      0.982 mm2    clip: 8 setup ends, hclk port skew
r17_clean_signoff    sign-off     +0.179       0.000       +0.009      0         0      0.982 mm2    one make signoff-base, PASS, = r15
r17_clean_signoff    release      +0.179       0.000       +0.009      0         0      0.982 mm2    --release: SIGNOFF PASS, 30 checks
r18_clip_eco         ECO          -0.549       -           +0.014      0         -      0.982 mm2    clip: SDC after tree flag; r18a/b stopped
r18_clip_eco         sign-off     -0.088       -0.108      +0.013      0         0      0.982 mm2    clip: SIGNOFF OPEN, 29 passed, flags
r19_clip_round2      sign-off     +0.076       0.000       +0.014      0         -      0.982 mm2    clip round 2; --release: PASS, 31 checks
r20_clean_record     sign-off     +0.179       0.000       +0.009      0         0      0.982 mm2    base again, PASS 28, lock N/A
r20_clean_record     ECO          -0.088       -           +0.013      0         -      0.982 mm2    clip round 1; stopped in sign-off
r21_clean_record     sign-off     +0.076       0.000       +0.014      0         0      0.982 mm2    one make signoff-clip: PASS, 30
r21_clean_record     release      +0.179       0.000       +0.009      0         0      0.982 mm2    base --release: PASS, 30 checks
r21_clean_record     release      +0.076       0.000       +0.014      0         0      0.982 mm2    clip --release: PASS, 31 checks
r22_power_baseline   power        -            -           -           -         -      0.982 mm2    release 1.0 rebuilt: 26.944 mW
r23_low_power        clock tree   +0.319       0.000       +0.046      -         -      0.982 mm2    sized leaves, buf_8 trunk, no buf_1
r23_low_power        global rte   +0.054       0.000       -0.101      0         -      0.982 mm2    after repair
r23_low_power        finish       -0.006       -           +0.035      0         -      0.982 mm2    series clock buffer on a combiner leaf
r23_low_power        sign-off     +0.329       0.000       +0.018      0         0      0.982 mm2    OPEN: 23.98 mW goal, record
r23_low_power        ECO          -0.116       -           +0.040      0         -      0.982 mm2    clip round 1; round 2 crashed
r24_low_power_2      clock tree   +0.349       0.000       +0.051      -         -      0.973 mm2    quiet tree above the gates, 460 hold
r24_low_power_2      global rte   +0.065       0.000       +0.002      0         -      0.973 mm2    after repair (-1.051 before)
r24_low_power_2      finish       +0.048       -           -0.000      0         -      0.973 mm2    third pass; SRAM hold margin
r24_low_power_2      sign-off     +0.048       0.000       -0.0003     0         0      0.973 mm2    FAIL: hold 0.3 ps, 300.4 fF; 19.41 mW
r24_low_power_2      ECO          -0.458       -           +0.000      0         -      0.973 mm2    clip round 1; chain trace stopped
r25_low_power_3      clock tree   +0.309       0.000       +0.016      -         -      0.973 mm2    combiner gate split; 220 hold
r25_low_power_3      finish       +0.186       -           +0.019      0         -      0.973 mm2    three passes on own extraction
r25_low_power_3      sign-off     +0.186       0.000       -0.025      0         0      0.973 mm2    FAIL: port hold 25 ps; 19.03 mW
r25_low_power_3      ECO          -0.115       -           +0.003      0         -      0.973 mm2    clip round 3; 21.46 mW by state
r25_low_power_3      sign-off     -0.115       -0.115      +0.003      0         -      0.973 mm2    clip, no drc: FAIL setup; 19.10 mW
r25_low_power_3      ECO          -0.217       -           +0.004      0         -      0.973 mm2    clip round 4 trial; not kept
r26_low_power_4      finish       +0.005       -           -0.009      0         -      -            port margin only; replaced
r26_low_power_4      finish       +0.169       -           +0.016      0         -      -            result margin 0.3 ns, 20 ps hold
r26_low_power_4      sign-off     +0.169       0.000       +0.016      0         0      -            all pass; stale hold row; 19.03 mW
r26_low_power_4      ECO          +0.060       -           +0.016      0         -      -            clip margin 0.8 ns; round 2 best
r26_low_power_4      sign-off     +0.060       0.000       +0.016      0         0      -            clip: FAIL on hold35175.A undriven
r26_low_power_4      ECO          -0.041       -           +0.006      0         -      -            r26b: orphan fix; round 2 undone
r27_record           ECO          -0.093       -           +0.015      0         -      -            r27a/b: only touched nets routed
r27_record           ECO          +0.051       -           +0.016      0         -      -            round 2; same at 6 and 8 threads
r27_record           sign-off     +0.051       0.000       +0.016      0         0      -            r27b clip: only stale row fails
r27_record           sign-off     +0.169       0.000       +0.016      0         0      -            --record run: base PASS, 30
r27_record           sign-off     +0.051       0.000       +0.016      0         0      -            same run: clip PASS, 30; 19.10 mW
r27_record           release      +0.169       0.000       +0.016      0         0      -            base --release: PASS, 31 checks
r27_record           release      +0.051       0.000       +0.016      0         0      -            clip --release: PASS, 31 checks
r28_metal_fix        metal ECO    +0.169       -           +0.016      0         -      -            M1 on spares: 0 cells, 19 nets
r28_metal_fix        ECO          +0.078       -           +0.015      0         -      -            clip on otdoa_rx_m1: one round
r28_metal_fix        sign-off     +0.169       0.000       +0.016      0         0      -            m1: OPEN on pending record, 30
r28_metal_fix        sign-off     +0.078       0.000       +0.015      0         0      -            clip_m1: OPEN, 30; 19.10 mW
r29_fixes            placement    +0.406       0.000       -0.450      -         -      -            release 1.2 from RTL, M1 in RTL
r29_fixes            global rte   -0.264       -1.003      -0.092      0         -      -            core reset recovery, 6 endpoints
r29_fixes            finish       +0.367       -           +0.020      0         -      -            three passes; pass 1 hold -0.194
r29_fixes            sign-off     +0.367       0.000       +0.020      0         0      1.194 mm2    base --record: FAIL, one pin 306 fF
r29_fixes            ECO          +0.068       -           +0.018      0         -      -            clip: third repair after GRT-0703
r29_fixes            sign-off     +0.068       0.000       +0.018      0         0      -            clip --record: FAIL frozen, 18.81 mW
r30_record           finish       +0.367       -           +0.020      0         -      -            eco_cap: one load split, limits met
r30_record           sign-off     +0.367       0.000       +0.020      0         0      1.194 mm2    base --record: PASS, 30 checks
r30_record           ECO          +0.129       -           +0.021      0         -      -            clip: base cells locked, 17 moved
r30_record           sign-off     +0.129       0.000       +0.021      0         0      1.198 mm2    clip --record: PASS, 30 checks
r30_record           release      +0.367       0.000       +0.020      0         0      -            base --release: PASS, 31 checks
r30_record           release      +0.129       0.000       +0.021      0         0      -            clip --release: PASS, 31 checks
r31_record           placement    +0.083       0.000       -0.575      -         -      1.469 mm2    first start: worst path in the solve
r31_record           placement    +0.156       0.000       -0.619      -         -      1.469 mm2    solve operation registered
r31_record           clock tree   +0.174       0.000       +0.009      -         -      -            core clock spread 0.53 ns
r31_record           global rte   -            -           -           3         -      -            GRT-0116 at the dm gap corners
r31_record           global rte   -2.995       -49.22      -0.767      0         -      -            100 iterations; repair stalled
r31_record           placement    +0.127       0.000       -0.620      -         -      1.469 mm2    soft blockage in the dm gap
r31_record           clock tree   -0.061       -0.072      -0.017      -         -      -            two setup endpoints, repaired later
r31_record           global rte   +0.026       0.000       -0.159      0         -      -            after repair (-0.640 before)
r31_record           detail rte   -            -           -           0         0      -            router: 0 violations
r31_record           ECO          -0.056       -           -0.002      0         -      -            extracted, after the ECO stage
r31_record           finish       +0.101       -           +0.031      0         -      -            pass 1 of 3; one fanout of 9 over 8
r31_record           finish       +0.058       -           +0.031      0         -      -            pass 2 of 3
r32_record           placement    +0.127       0.000       -0.620      -         -      1.469 mm2    clean record at 676604c, 12 threads
r32_record           global rte   +0.026       0.000       -           0         -      -            after repair (-0.640 before)
r32_record           ECO          -0.056       -           -0.002      0         -      -            extracted, as in r31
r32_record           finish       +0.039       -           +0.033      0         -      -            pass 3 and eco_cap: two load splits
r32_record           sign-off     +0.039       0.000       +0.033      0         0      1.574 mm2    base --record: PASS, 30; spread 1.69
r32_record           ECO          +0.023       -           +0.027      0         -      -            clip: 45 resized, 23 moved
r32_record           sign-off     +0.023       0.000       +0.027      0         0      1.577 mm2    clip --record: PASS, 30; spread 1.71
r32_record           release      +0.039       0.000       +0.033      0         0      -            base --release: PASS, 31 checks
r32_record           release      +0.023       0.000       +0.027      0         0      -            clip --release: PASS, 31 checks
===================  ===========  ===========  ==========  ==========  ========  =====  ===========  ==================================
