refs_part route 1
=================

We took the placed partition (commit 6e02263) through the clock tree,
repair at the slow and fast corners, routing on M2 to M6, filler cells and
the GDS merge, then ran the whole sign-off on ``final.def`` and
``final.gds``. It ended with 26 checks passed and three failed: slack,
electrical and record.

Clock tree
----------

The first tree hung each SRAM clock pin on the nearest leaf net. The leaf
buffer for ``u_bank0`` stood 55 um away, so the bank was clocked at 286 ps
against 165 to 197 ps at the registers (121 ps of skew at SS). Hold repair
then added 2,765 buffers. We now give each SRAM a buffer of its own at its
clock pin, fed from the net that feeds the nearest leaf buffer. The latest
SRAM clock fell to 231 ps and hold repair added 1,482 buffers.

The router found no access to 2,068 SRAM pins (DRT-0073). The floorplan
places the macros on the row grid with ``place_macro -exact``, which leaves
their M4 pins half a track off the 48 nm grid. The clock stage now moves
each macro up by 24 to 42 nm, with its grid vias, before the tree is built.
The proper fix belongs in the floorplan, by snapping the macros to a grid
that serves both the rows and the M4 tracks.

Results
-------

======================== ============ ========== ============
Figure                   Clock tree   Routed     Sign-off
======================== ============ ========== ============
setup WNS, SS (ps)       +35.7        +37.2      +42.6
hold WNS, SS (ps)        +31.6        +7.8       -26.6 (shift)
hold WNS, FF (ps)        +10.0        +0.4       -0.7 (func)
router violations        \-           0          0
global route overflow    \-           1 track    \-
cell area (um2)          12,569       12,569     4,085 cells
======================== ============ ========== ============

The flow's own figures are for the func constraints alone. The tree had
9.9 ps of skew among the registers and 187 to 197 ps of insertion delay at
SS. Global routing left one gcell edge one track over its adjusted capacity,
with free tracks, and detailed routing closed with no violation.

Failures
--------

::

    fail hold/shift/SS: -0.026566 ns, scan_en to u_pbist.addr[4]$_DFF_P_/SE
    fail hold/func/FF: -0.000695 ns, scan_in[1] to u_pred.next_left_s[29]$_DFFE_PP_/SI
    fail port_buffers: 12 ports meet logic with no buffer or pad between
    error run: runs/signoff.csv has no row for refs_part

The shift-mode hold miss comes from repairing with the func constraints only,
where ``scan_en`` is held at 0 and its paths are not timed. The func miss of
0.7 ps at FF is the 10 ps hold margin eaten by the routed wires. The port
check names ``bist_mode``, ``bist_op[1:0]``, ``core_rst_n``, ``cs_ready``,
``scan_en``, ``test_mode`` and ``tin_valid``. These reach gates directly,
because repair took out their buffers. The next run needs hold repair in all
four modes, fixed buffers on every input port, and a post-route repair.

Not done
--------

The chain trace on the routed netlist (``make chains``) finds 4 links that
are not fed directly or through buffers (two in chain 0, one in chain 3), so
the chain file is not written yet. The views come from the routed layout
but were not compared against the partition's own timing. The IR and power
figures rest on the SRAM estimates.
