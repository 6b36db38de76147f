Drizzly-REFS
============

Drizzly-REFS is the reference pyramid store for the hierarchical motion search
of eight encoder cores, built in ASAP7 at 1.06 GHz as eight hardened
partitions under a shared top. Its documents are:

* Specification, the design with its floorplan, clocking, power and test,
* Interface, what is seen at the ports and registers,
* Design review, the review findings and the runs that cover them,
* Integration notes, for chip integration.
