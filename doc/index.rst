Lenticular-FRP
==============

Lenticular-FRP is the branch-footprint replay prefetcher and level-2 BTB of a core's front end, built as a flat
ASAP7 block at 800 MHz.

.. toctree::
   :maxdepth: 2

   plan
   interface
   integration
   design_review
   release
