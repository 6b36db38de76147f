Drizzly-REFS
============

Drizzly-REFS is the reference pyramid store for the hierarchical motion search
of eight encoder cores, built in ASAP7 at 1.06 GHz as eight hardened
partitions under a shared top. Both levels are routed to GDS at full size.
The partition is signed off, and the top passes every sign-off check but
static IR drop. Its documents are:

* Specification, the design with its floorplan, clocking, power and test, and
  the figures measured on the routed levels,
* Interface, what is seen at the ports and registers,
* Design review, the review findings, their status and the runs that cover
  them,
* Integration notes, for chip integration and production test, with the
  hand-off views.

The implementation runs are listed in the Runs table, with a record of each
run that decided something.
