160 MHz grade
=============

The grade is release 1.1's RTL laid out anew by the flow's own stages with
the grade's settings (``grade_160/settings.tcl``) and constraints at
6.25 ns (``grade_160/constraints``), ``make grade-final`` for the layout and
``make grade-second-placement`` for a second placement of the same netlist
from another placer seed. Figures marked "flow" are the flow's final timing
on its own extraction at the slow corner (setup) and the fast corner (hold),
skew is the clock check's at the slow corner with SRAM pins included, and
the sign-off figures are ``signoff run signoff/fdc_160.toml``'s.

.. image:: grade-layout.png

The picture shows the grade's routed layout: revision B's pins, the
clock and reset pins in the north gap and the metrology stream in the
south gap, the SRAMs at release 1.0's places.

Trials
------

Each trial changed one cause, judged on the final layout, which the flow
reaches in about five minutes.

===================  ==============================================  =========  =========  ===========  ===========================================
Run                  Change                                          Setup,     Hold,      Skew,        Second placement (setup, hold, skew)
                                                                     flow       flow       slow
===================  ==============================================  =========  =========  ===========  ===========================================
``grade-t1``         release 1.1's RTL synthesized at 6.25 ns,       +0.024     +0.014     0.489        not run
                     release 1.0's settings, revision B's pins
``grade-t2``         spares, clock gates copied per band             -0.124     -0.003     0.502        -0.004, +0.027
``grade-t3``         SRAMs 0.2 ns ahead of their capture registers,  -0.004     +0.034     not run      +0.067, +0.036
                     by mean arrivals
``grade-t4``         the same lead by the derated arrivals           +0.193     +0.022     0.604 FAIL   +0.204, +0.038, 0.601 FAIL
``grade-t5``         SRAM branch repeaters every 300 um              +0.147     +0.025     0.565        not run
                     (every 250 um: +0.198, +0.028, 0.593)
``grade-t6``         lead 0.15 ns                                    +0.067     +0.020     0.512        +0.085, +0.027, 0.595
``grade-t7``         slot registers in front of their SRAM's read    +0.217     +0.019     0.512        +0.173, -0.018, 0.514
                     pins, lead 0.1 ns
``grade-t8``         hold margin 0.15 ns                             +0.235     +0.054     0.510        +0.166, 0.000, 0.531
``grade-t9``         channel mouths at 30% density                   +0.309     +0.078     0.494        +0.229, +0.042, 0.498
``grade-t10``        port buffers dont_touch from placement on       +0.291     +0.055     0.560        -0.236, +0.026, 0.558
``grade-final``      port buffers dont_touch in repair only          +0.304     +0.063     0.503        +0.223, +0.030, 0.496
===================  ==============================================  =========  =========  ===========  ===========================================

**grade-t1.** The first layout at 6.25 ns met every path on the flow's
extraction, and sign-off's slack check passed on it (setup +0.032 ns, hold
+0.029 ns). Every path within 0.17 ns of failing was an SRAM read::

     0.024   384  u_line_buffer.g_buffer[].u_sram  ->  u_line_buffer.g_buffer[].g_slot[]
     0.175     5  g_lane[].u_lane.sums[]  ->  g_lane[].u_lane.products[][]
     0.186    96  u_height_store.g_bank[].u_lower  ->  u_height_store.g_bank[].g_slot[]
     0.193   179  u_kernel_store.g_copy[].u_sram  ->  u_kernel_store.g_copy[].coefficients[]

(worst slack, paths, start class, end class). The worst read had its line
buffer clocked at 1.418 ns and its capture register at 1.476 ns, a lead of
0.058 ns, and spent 0.19 ns on two inverters and the wire to three slot
registers beside the window.

**grade-t2.** The spares and the clock-gate copies (the fix of release
1.0's second placement, below) gave the slot registers of the west line
buffers gated trees of their own, one level shorter, and those registers
then arrived 0.075 ns before their SRAM (-0.124 ns). The clock step's SRAM
padding looked only at the registers launching into an SRAM, for the hold
of its inputs, and not at those capturing its read.

**grade-t3 and grade-t4.** The clock step now pads the gates of an SRAM's
capture registers until they trail the SRAM by a lead. Judged by mean
arrivals at the tree step (t3) the leads were 0.22 ns, but on the final
layout, with the late derate on the SRAM and the early one on the register,
only 0.033 ns remained. Judged by the derated arrivals (t4) the reads met by
0.193 ns, but the held-back registers became the latest sinks of the tree
and the skew went past 0.6 ns on both placements.

**grade-t5 and grade-t6.** The line buffers west of the metrology column
had five repeaters on their branch and came 0.13 ns after those east of
it, so their registers were held back furthest. A repeater every 300 um
made them as early as the others (0.565 ns). A smaller lead of 0.15 ns
brought the skew to 0.512 ns but left 0.595 ns on the second placement,
where a height tile's slot registers were held back past the rest.

**grade-t7.** The cause behind the need for a lead is the wire from the
read pins to slot registers placed beside the window. With the slot
registers of each line buffer and height tile in a 30 um band in front of
the read pins (inclusive regions of the floorplan), the read had no long
wire, a lead of 0.1 ns sufficed, and only the kernel bank of lane 2 still
needed a pad. The skew came to 0.512 and 0.514 ns on the two placements,
the registers' spread to 0.226 and 0.269 ns. Hold at the fast corner into
the kernel banks' data pins fell to -0.018 ns on the second placement.

**grade-t8.** Hold into the SRAMs' data pins had lost up to 0.12 ns at the
fast corner between the repair and the extracted layout, against a repair
margin of 0.1 ns. A margin of 0.15 ns gave +0.054 and 0.000 ns. The first
whole sign-off on this layout stopped in its netlist reader: the spare tie
cells' nets had their cells' names (``spare_control_0_tie0``), which the
reader refuses. The nets now end in ``_net``, and the layout is otherwise
unchanged.

**grade-t9.** The global route of t8 ended 2 tracks over the adjusted
capacity on 2 gcell edges, two of its three first edges lying in the mouths
of the metrology column, where release 1.0 holds cells to 40% density. At
30% the route ends 1 track over on 1 edge, on both placements, and timing
improved on both. Sign-off on this layout then failed one item::

    FAIL  electrical   18 of 19 items passed, 157 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: met_tvalid

Setup repair had taken out ``met_tvalid``'s input buffer (present after the
tree step, gone after repair).

**grade-t10 and grade-final.** Held dont_touch from placement on, the port
buffers changed the timing-driven placement, and that run's tree came out
0.07 ns wider, with one path of the second placement 0.236 ns short (stripe
row counter to a window register). Held only from the repair stage on, the
placement and tree are t9's, and the buffer stays.

The second placement
--------------------

Release 1.0's tree spread its registers over 0.30 ns on a second placement
of its netlist, against the builder's bound of 0.15 ns (``signoff/pending``,
``skew-second-placement``). The cause is in the clock step: on that
placement the 60 registers behind the kernel write gate lay 44 north and 16
south of the spine, the builder grew one tree behind the gate across the
spine, with 300 to 340 um wires from its root buffer, and that tree came
0.3 ns later than the rest of the band; the 32 registers of one line-buffer
slot came next. Without those two groups the spread was 0.174 ns. The grade
copies each gate whose registers lie in both bands and moves the registers
of the smaller band to the copy (``clock_gate_band_copies``). On release
1.0's netlist that took the spread of the second placement from 0.297 to
0.147 ns at the tree step and from 0.372 to 0.180 ns on the final layout
(4 to 10 gates copied a placement). Release 1.0's and 1.1's trees are
frozen and keep their tree; the row stays open for them.

On the grade, with the final settings:

=====================  ===========  ===========  ===========  ===========
Placement              Spread,      Skew, slow   Skew, fast   Insertion,
                       slow                                   slow / fast
=====================  ===========  ===========  ===========  ===========
the grade's            0.236 ns     0.503 ns     0.204 ns     1.717 / 0.694 ns
second (seed 2)        0.184 ns     0.496 ns     0.216 ns     1.672 / 0.689 ns
=====================  ===========  ===========  ===========  ===========

The spread leaves out the capture registers that the clock step holds back
(none on the grade's placement, 60 on the second); the skew counts every
sink. The grade's own placement is 3 ps over the 0.5 ns that the budget's
shares add to, within the reserve. Both lie within the budget (0.30 ns for the spread with its routing
share, 0.6 ns for the skew, specification, 160 MHz grade).

Sign-off
--------

The first whole run, on t8, stopped in the netlist reader on the spare tie
nets (above); the second, on t9, failed the port buffer of ``met_tvalid``.
The whole run with ``--record`` on ``grade-final`` (the layout of commit
85d9210) gave::

    PASS  slack        30 of 30 items passed, 151 s
    PASS  frozen       4 of 4 items passed, 214 s
    PASS  mutants      2 of 2 items passed, 567 s
    PASS  drc          3 of 3 items passed, 1988 s
    figures: bench_mpixel_per_s=640 synth_cells=30090 ... power_mw=87.456 period_ns=6.25 setup_slack_ns=0.33001 hold_slack_ns=0.099428 ... max_delays_ns=6
    SIGNOFF PASS fdc_160: 31 passed; not applicable: levels, faults, record

Worst paths by group, from sign-off's reports (slack in ns)::

    setup, func, slow
    path delay  u_cdc_fifo.g_entry[1].word[71]$_DFF_P_         u_cfg.pending_focal[0]$_SDFFE_PP0P_                      2.2304
    met_clk     met_tdata[24]                                  u_met_decoder.words_left[6]$_DFFE_PP_                    4.9251
    pix_clk     u_line_buffer.g_buffer[1].u_sram.u_macro       u_line_buffer.g_buffer[1].g_slot[0].captured[22]$_DFF_P_ 0.3300
    hold, func, fast
    met_clk     met_tdata[31]                                  u_met_decoder.kernel_low[31]$_DFF_P_                     0.1174
    pix_clk     u_kernel_store.write_word[55]$_DFF_P_          u_kernel_store.g_copy[3].u_sram.u_macro                  0.0994

Slack per mode and corner (sign-off, ns):

=====  ======  ===========  ==========
Mode   Corner  Setup        Hold
=====  ======  ===========  ==========
func   slow    +0.330       +0.308
func   typ     +1.587       +0.201
func   fast    +1.799       +0.099
shift  slow    +2.230       +0.308
shift  typ     +3.729       +0.201
shift  fast    +4.545       +0.099
=====  ======  ===========  ==========

Sign-off's slack, clock and electrical checks on the second placement
(``-D grade_build=build/fdc_160_seed2``) passed with setup +0.241 ns and
hold +0.055 ns.

Coverage of the bench at 6.25 ns is 99.3% of lines and 98.9% of branches,
and the mutant check catches 100% of all and 85% (17 of 20) of the control
mutants; the survivors are release 1.0's listed ones. The bench at 7.142 ns
on the same RTL is release 1.1's (``fdc_1_1``, 30 checks passed in the clean
clone of 3123958). Workload power is 87.5 mW at 160 MHz, against 78.4 mW
for revision B of release 1.1 at 140 MHz, 11.6% more for 14.3% more pixels.

The project's own scripts on ``grade-final``::

    clock: func slow pix_clk, 3571 sinks (16 macro pins), insertion 1.717 ns (limit 3.00) ok, skew 0.503 ns (limit 0.60) ok
    clock: func fast pix_clk, 3571 sinks (16 macro pins), insertion 0.694 ns (limit 3.00) ok, skew 0.204 ns (limit 0.60) ok
    spread: func slow pix_clk, 3555 registers from 1.399 to 1.635 ns, spread 0.236 ns (limit 0.30) ok, 0 capture registers held back apart
    clock: func slow pix_clk, 3571 sinks (16 macro pins), insertion 1.672 ns (limit 3.00) ok, skew 0.496 ns (limit 0.60) ok    (second placement)
    PASS  utilization            54.14% at the floorplan, target 54.1% within 0.5 points
    INFO  spares                 23 flops and 345 gates under spare_, utilization 56.15% with them and 55.98% without, 0 of the flops on a chain
    PASS  chained_flops          4204 of 4204 scan flops in the chains
    FAIL  chained_flops          4204 of 4205 scan flops in the chains, 1 on none, such as control_0_u0    (the failing case)
    scan: 23 spare flops and 345 spare gates under spare_, 0 of the flops on a chain
    scan: PASS, 8 chains, synchronizer flops held at 0 for 64 shift cycles and unknown in capture
    reset: PASS, resets of 57.0 and 128.0 ns from an unknown start
    Verdict: PASS    (plain SDC against the grade's constraints, every mode and corner)

The latency check on the sign-off run's workload log gives ``latency: PASS,
522 cycles over 3 stripes (limit 524)``. The pin-order file of the grade's
hand-off is revision B's, and the two hand-off folders' files are the same::

    $ diff build/eco/views/fdc.pins build/fdc_160/views/fdc.pins && echo "no difference"
    no difference

Sign-off's frozen check holds the ports, pin shapes, pin order and outline
to revision B's released database (4 of 4 items passed).

The new spread item of the clock check is seen to fail on the tight limits'
case (``make clock-check-fails`` on release 1.0's layout)::

    spread: func slow pix_clk, 3531 registers from 1.514 to 1.759 ns, spread 0.245 ns (limit 0.05) FAIL, 0 capture registers held back apart

Sign-off's structure and equivalence checks pass with the spares and take
no entry for them: a trial configuration with ``[[allow]] what =
"constant_output", names = ["spare_*"]`` failed with ``1 [[allow]] names
that match no finding``, so the spares stand in ``signoff/pending`` as a
'tool:' row and the floorplan check and scan trace count them.

Not run or open: the global route ends 1 track over on 1 gcell edge
(pending, with release 1.0's row); the register spread was measured on two
placements only; sign-off's density deck was not run on the block, as for
the other releases.
