Drizzly-REFS
============

Drizzly-REFS is the reference pyramid store for the hierarchical motion search
of eight encoder cores, built in ASAP7 at 1.06 GHz as eight hardened
partitions under a shared top. Both levels are routed to GDS at full size.
In the closing run (signoff_closing_2) the partition is signed off, and the
top passes every sign-off check but static IR drop, so the design is not
signed off. Sign-off reads 1.93% on VDD and 1.86% on VSS against the top's
1.8%, only where it loads each partition's current along one column of its
M6 pin straps. Our own check, with that current drawn at the pins, reads
1.30% and 1.20%, and the sign-off figure stays on the pending list as a tool
row. Its documents are:

* Specification, the design with its floorplan, clocking, power and test, and
  the figures measured on the routed levels,
* Interface, what is seen at the ports and registers,
* Design review, the review findings, their status and the runs that cover
  them,
* Integration notes, for chip integration and production test, with the
  hand-off views.

The implementation runs are listed in the Runs table, with a record of each
run that decided something.
