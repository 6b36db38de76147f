Drizzly-REFS
============

Drizzly-REFS is the reference pyramid store for the hierarchical motion search
of eight encoder cores, built in ASAP7 at 1.06 GHz as eight hardened
partitions under a shared top. Both levels are routed to GDS at full size.
In closing run 3 (signoff_closing_3, release 1.1) both levels are signed
off: the sign-off command gives SIGNOFF PASS for the partition and for the
top, and every project check passes. Static IR drop, the one item open in
release 1.0, now reads 1.19% on VDD and 1.15% on VSS against the top's 1.8%,
with each SRAM's power counted once. Its documents are:

* Specification, the design with its floorplan, clocking, power and test, and
  the figures measured on the routed levels,
* Interface, what is seen at the ports and registers,
* Design review, the review findings, their status and the runs that cover
  them,
* Integration notes, for chip integration and production test, with the
  hand-off views.

The implementation runs are listed in the Runs table, with a record of each
run that decided something.
