refs_part route 2
=================

The first routed run (``refs_part_route_1.rst``) failed sign-off on hold in
shift mode, on port buffers and on the missing run record. This run fixes
the first two in the flow, adds an ECO round on the routed database, and
records the whole sign-off run. The flow is at commit ``02dbc72``.

Cause
-----

The layout stages read the func constraints, in which ``scan_en`` is held
at 0. Its paths to the scan flops' SE pins were never timed, so neither
repair nor the tree stage buffered or padded them, and sign-off found them
26.6 ps short of hold at SS in shift mode. The 0.7 ps miss at FF in func
mode was the 10 ps hold margin used up by the routed wires, since nothing
repaired after routing.

The 12 unbuffered ports were the ones where repair had put its own cells
straight on the port net, or where no buffer had ever been placed. Nothing
in the flow asked for a buffer of its own at each port.

Fix
---

* The layout stages read ``constraints/refs_part/layout.sdc``, which leaves
  ``test_mode``, ``scan_en`` and ``bist_mode`` free, so func, shift,
  capture and bist paths are repaired together at both corners. Two
  exceptions keep it close to the sign-off modes. Paths from ``test_mode``
  are false, because every mode holds it by case analysis (left free, it
  reached ``srch_req_ready`` through the reset bypass, 254 ps short). Setup
  from ``scan_en`` gets ten func periods, 9.43 ns inside the 10 ns shift
  period, because at 943 ps repair rebuilt its tree from inverter pairs.
  Hold from ``scan_en`` stays at the launch edge.
* Every signal port gets a BUFx4 after global placement, 414 in all, with
  the buffer and the port net marked dont_touch. The scan enable net is also
  held during timing-driven placement, which otherwise rebuffers it with
  inverters that the floorplan check does not follow.
* The clock stage repairs hold with 15 ps in hand, and a new ECO stage
  reads the routed SPEF for both corners, repairs with 6 ps of hold in hand
  (for flat timing at the top), routes the changed nets and fills.
* The floorplan steps each macro by whole rows until its M4 pins lie on
  tracks, instead of the clock stage moving the macros and their grid vias
  after the fact. The south macros moved up by 1.08 um and the north ones
  down by 1.35 to 1.89 um, which their 2 um halos cover.
* The chain trace follows inverters as well as buffers and accepts an even
  count. Repair had taken three scan links from an inverter of the design
  and inverted them again.

Results
-------

Flow figures are on the layout constraints. Sign-off figures are the worst
over the four modes.

======================== =============== ============= ================
Figure                   route 1         route 2, flow route 2, sign-off
======================== =============== ============= ================
setup WNS, SS (ps)       +42.6           +35.3         +35.7
hold WNS, SS (ps)        -26.6 (shift)   +35.3         +35.2
hold WNS, FF (ps)        -0.7 (func)     +12.8         +12.6
port_buffers             12 ports fail   414 buffers   pass
router violations        0               0             0
hold buffers             1,482 (2.9%)    2,069 (3.9%)  \-
standard-cell area (um2) 4,085           4,166         \-
chains                   not traced      4 x 1,491-2   \-
======================== =============== ============= ================

The clock stage added 1,815 hold buffers. On the extracted wires the ECO
found one endpoint short of its 6 ps hold margin at FF (the SI pin of
``u_pred.line_s[37]``, at +0.7 ps), padded the ends near it with 253 more
buffers and resized 41 cells, which took FF hold to +12.8 ps. Detailed
routing of the changed nets left two violations after its first pass and
none after the second.

Sign-off
--------

The whole run (``signoff run signoff/refs_part.toml --out
build/partrun/full -j 4 --record``) passed every check that applies and
wrote the first row set of ``runs/signoff.csv``::

    PASS  electrical   25 of 25 items passed, 526 s
    PASS  slack        84 of 84 items passed, 527 s
    PASS  ir           2 of 2 items passed, 661 s
    PASS  drc          3 of 3 items passed, 1081 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS refs_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The worst slacks over the four modes are setup +35.7 ps at SS (func,
capture and bist alike) and hold +12.6 ps at FF, against +35.3 and
+12.8 ps in the flow's own report. Skew is 15.5 ps and insertion delay
169 ps at SS, static IR drop 0.40% against the 0.6% share, and the deck
found no violation beyond the 21,280 markers of rules that stock blocks
also break. The record check compares later runs with these figures.

The project's own checks passed on this layout as well: the floorplan check
and early sign-off on ``place.def``, the equivalence of the placed netlist
with the RTL, and the scan shift simulation through all four chains of
``final.v`` with the traced chain file.

Not checked
-----------

Flat timing with the top was not run here. The views were rebuilt from
this layout (``make views``), but not compared against the partition's own
timing. The SRAM timing, power and IR figures rest on typical-only and
estimated SRAM views.
