Design review
=============

The plan was reviewed against the requirements before any design work, by
working concrete cases through it. A second set of cases came later from a
reading of the plan alone. Each row gives the failing case, its severity, the
fix that the specification now carries (or the reason for none), and the test
or run that covers it. Test names are the testbench's ``+test=`` runs.

Plan review
-----------

=====  ==============================================================  ========  ================================================================  ==========================================
ID     Failing case                                                    Severity  Fix                                                               Covered by
=====  ==============================================================  ========  ================================================================  ==========================================
R1     A flush of 2 x 256 beats never completes the last beat of a     blocking  The flush makes 513 completion events. The next stripe may start   ``workload``, ``gaps``: rows x 256 beats
       stripe, so every stripe loses its last beat and its eos.                  in the 513th cycle after eos.                                     per stripe, sos and eos, shortest gap
R2     With kernel reads in the front end and multiplies in the        serious   The kernel address is set up with the window register and the     ``classes``: class changes on the last
       free-running lanes, the last beats before an idle cycle take              coefficients travel with the valid bit through the lane           three beats of a row and a stripe before
       the previous beat's kernel.                                               pipeline.                                                         an idle gap
R3     One in-order FIFO, a kernel reload sent mid-stripe ahead of     serious   Kernel writes use every cycle without a kernel read, including    ``reload``: back-to-back stripes with a
       the next tile, and no idle cycle until the flush ends: the                the first 513 events of each stripe. The bank select is part of   64-kernel reload each, and a kernel packet
       tile is blocked and the next stripe runs on old heights.                  the stripe set. The interface document states the packet order    ahead of a tile
                                                                                 and the times.
R4     A second tile arriving during a long stripe overwrites the      serious   Heights and configuration form a stripe set, complete at the      ``sets``: two tiles during one stripe
       tile that waits for the next stripe.                                      tile's last word. A further set waits in the FIFO until the swap.
R5     A pixel reset alone empties the FIFO, losing commands; an       serious   ``pix_rst_n`` resets the pixel datapath only. Every reset acts    ``reset_pix``: pixel reset during a kernel
       asynchronous reset can move an SRAM enable inside its hold                synchronously, so SRAM enables only change at clock edges.        reload and a tile, then every command has
       window.                                                                                                                                     landed
R6     In scan mode only each domain's own reset synchronizer was      serious   Every reset synchronizer, the cross-domain copy included, is      ``make scan-shift``: all eight chains
       bypassed, so a 0 shifting through the cross-domain copy                   bypassed in ``scan_mode``.                                        shifted, then a capture with unknown
       clears flops while they shift.                                                                                                              synchronizer flops, which a missing
                                                                                                                                                   bypass turns into unknown flops
R7     Re-registering the metrology handshake in the ECO overflows     serious   The ECO only rebuffers. Revision A's metrology ports are timed    revision A timing against 8.0 ns (the
       the FIFO, and the frozen tree has no met_clk leaf near the                against 8.0 ns.                                                   base SDC); revision B's bench with the
       south edge.                                                                                                                                 FIFO held full (not built yet)
R8     At LANES = 4, lane 3 of beat 255 needs grid point 256, which    minor     Grid point 256 is taken equal to point 255 in the RTL and the     ``random``: a tile with a steep last
       the tile does not hold.                                                   model.                                                            interval, checked on every row's last beat
R9     A window of LANES + 4 columns drops two pixels that the next    minor     The window stores 2 * LANES + 2 columns.                          ``random``: images compared pixel by
       beat needs.                                                                                                                                 pixel with the model, edges included
R10    6,000 scan flops alone take 0.41 mm2, so the first cell-area    minor     The outline is computed from the synthesized netlist at 54%.      the floorplan check on the first placement
       estimate was too small and the outline would start at 61%.
=====  ==============================================================  ========  ================================================================  ==========================================

Second review
-------------

=====  ==============================================================  ========  ================================================================  ==========================================
ID     Failing case                                                    Severity  Fix or reason                                                     Covered by
=====  ==============================================================  ========  ================================================================  ==========================================
S1     Set N+1 can leave the FIFO only after stripe N starts, and its  serious   The bank select is part of the stripe set and applies at the      ``reload``: back-to-back stripes, each
       kernels follow its 576-cycle tile, so they miss the 513-event             swap. The kernel packets for a bank that is neither active nor    with its reload sent ahead of its tile
       window and back-to-back stripes use the old bank.                         pending are sent ahead of the tile, so they meet the first 513
                                                                                 events.
S2     An asynchronous reset assertion clears the lanes' valid bits    serious   Both edges of every reset pass through a synchronizer and every   ``reset_pix`` and ``reset_min``: a pixel
       between edges, so the FIFO pop and the SRAM write enable                  register resets synchronously, with its clock gate opened by the  reset while a kernel write waits; resets
       disagree and a command is lost; a metrology reset clears                  reset.                                                            swept over a transfer between clocks
       active bank bits, which are kernel SRAM address bits, inside
       an enabled read's hold window.
S3     The pixel output budget of revision B (3.04 ns) leaves nothing  none as   Port budgets count from the mean clock arrival at the block's     sign-off timing after the clock tree, with
       once the clock insertion delay of 2.3 to 2.9 ns is taken from   stated    registers, as the constraints' ``at_mean_arrival`` sets them, so  the base constrained at 3.9 ns (not built
       it.                                                                       the insertion delay is not part of the 3.04 ns. What remains is   yet)
                                                                                 that the output registers' clock must stay near the mean, which
                                                                                 the clock tree and the sign-off clock check hold them to.
S4     With idle cycles between rows, the last beat of each row waits  serious   Column 255 completes in the cycle after beat (r+2, 255), with     ``gaps``: latency checked on every column
       for the first beat of the row after next, 20 cycles past the              the east edge replicated.                                         with idle cycles between rows
       latency limit.
=====  ==============================================================  ========  ================================================================  ==========================================
