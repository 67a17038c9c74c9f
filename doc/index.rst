Cilacapa-GBA
============

Cilacapa-GBA is a group-by aggregation cluster of eight slices and a top, in
ASAP7 at 1.06 GHz.

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   design_review
