refs_top trial layouts 5
========================

These layouts tried the grid, placement and view changes that went into the
closing run. Each was built from the scan stage on, at ``THREADS=4`` (x to
g) or ``THREADS=8`` (h and h2), in a build folder of its own. They were judged
at global route, and three of them were taken on through the ECO and patch
stages. None of them is the closing run.

Band congestion
---------------

Route 4's global route ended 2,119 tracks over the adjusted capacity on
2,061 gcell edges, all of them horizontal (M2 649, M4 904, M6 565), all in
the south band between x = 300 and 900 um, where the merge and APB logic
sits. The tightest spot was (476.5, 10.3) um at 109%. The vertical layers
were nearly idle (M5 3.8%, M7 0.45% used). So the cause is the band's
east-west wiring in its 25 um height, not the layer stack.

========================================== ============= ========= =============
Trial (new grid in all)                    overflow      tightest  setup at
                                           (tracks)                route (ps)
========================================== ============= ========= =============
route 4, timing-driven, density 0.60       2,119         109%      -32.9
x: routability-driven, density 0.60        1,061         105%      -27.3
a: routability-driven, density 0.50        4,207         105%      -83.5
b: routability-driven, density 0.55        2,360         108%      -55.3
d: routability-driven, density 0.65        1,943         103%      -18.9
c: routability-driven, density 0.70        1,653         109%      -55.1
e: x with one site of padding each side    4,052         104%      -40.4
f: x with target 0.9 and inflation 5       2,339         109%      -46.1
g: x with M7 every 5 um over partitions    1,887         108%      -15.2
h2: g, partition pin buffer, new views     1,707         103%      -8.8
========================================== ============= ========= =============

A lower density spread the band's logic along the band and lengthened its
wires, which added more demand than it removed. Routability-driven placement
at 0.60 is kept. The spread between x and g, whose only difference is M7
over the partitions, shows that the remaining overflow moves by about 800
tracks from one placement to the next. In every trial the router's own
report says that each crowded edge still has free tracks, and detailed
routing ended with no violation. The overflow was not brought to zero.

Timing on the way
-----------------

* x (new grid): the ECO round stopped with RSZ-3017, trying to put a second
  clock buffer in front of a port gate whose first buffer was already
  dont_touch. The buffers are now marked after the last one.
* g: after the patch stage, setup -22.4 ps on the strobe register's clock
  gate ``u_port_side_gate`` behind ``axi_wready``, which the port-gate step
  did not match. It now does. The partition tile inputs (``tin5_valid`` to
  ``u_part5``) read -8.0 ps behind four hold buffers.
* h (partition with the pin buffer, views with the reset arcs): -209.4 ps
  from ``core_rst_n`` to ``u_part0``. The new views carry the raw reset's
  test-mode arcs to every partition register (640.6 ps at slow), which the
  layout constraints, timing all modes at once, held to the func bound.
  They now hold those pins to the capture bound, and sign-off's func mode
  times the func bound. The same run also read -65.2 ps on the merge's
  ``issued`` to ``room`` compare, which repair left while it worked on the
  reset.
* h2: after the patch stage the flow read 0.0 ps (latch ends), +0.2 ps on
  ``tin2_valid`` to ``u_part2`` and +3.6 ps on a port gate. Hold buffers
  were 9.75% of the top's cell area, from 8.83% in route 4, because the
  partition's pin buffer moves its registers about 20 ps later and its
  inputs need more hold delay.

Sign-off timed h2 (``--only slack,electrical,clocks``) and found two
misses that the flow had not shown::

    fail setup/func/SS: -0.16036 ns (at least 0), core_rst_n to u_part7/core_rst_n; 4 of 25177 endpoints miss
    fail setup/capture/SS: -0.002552 ns (at least 0), axi_wready to clone_1_u_merge_g_out_word_2__u_port_gate_u_icg/ENA

The first came from the capture bound that h2's layout constraints put on
the partitions' reset pins: the flow no longer repaired the reset wires to
the east partitions, which crossed 1.05 ns of BUFx2 stages. The layout
constraints now hold the partitions' ``test_mode`` pins low instead, so the
test-mode arcs drop out of repair and the reset wires keep the func bound.
The second gate had -13.2 ps at the patch stage and got one buffer, which
left +4.0 ps in the flow and -2.6 ps at sign-off. The patch stage now gives
a gate up to two buffers while it has less than 15 ps.

=================================== ========= ========= ========= =========
Figure                              route 4   x         g         h2
=================================== ========= ========= ========= =========
setup after patch, flow (ps)        +9.2      +4.3      -22.4     0.0
hold after patch, FF, flow (ps)     +7.6      +7.4      +7.3      +7.6
hold buffers, share of cell area    8.83%     8.64%     8.74%     9.75%
=================================== ========= ========= ========= =========

The two last trials were built in the top's own folder, at ``THREADS=8``.

* h3 (layout constraints holding the partitions' ``test_mode`` pins low,
  two buffers a port gate): +45.3 ps on the worst flop path after the patch
  stage, hold buffers 8.11%. Flat timing then read -6.8 ps of hold at the
  fast corner on ``axi_wdata[38]``, whose budget counts from the chip's mean
  clock arrival (a partition register at 414.6 ps) while its register is
  clocked at 351.0 ps from a port gate's branch. The views check also read
  shift-mode partition outputs 0.52 ps better with the views than flat.
* h4 (AXI outputs repaired to 20 ps more hold, views with the pin
  resistance's delay as well as its slope): +6.7 ps on ``tin4_valid`` to
  ``u_part4`` and +4.0 ps hold after the patch stage, hold buffers 7.13%.
  The views check passes on h3's netlists with these views. h4 is the layout
  that the closing run rebuilds.

