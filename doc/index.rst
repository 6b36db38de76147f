Drizzly-REFS
============

Drizzly-REFS is the reference pyramid store for the hierarchical motion search
of eight encoder cores, built in ASAP7 at 1.06 GHz as eight hardened
partitions under a shared top.

.. toctree::
   :maxdepth: 2

   spec
   interface
   design_review
   integration
