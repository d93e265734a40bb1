Carrollite-GDMA
===============

Carrollite-GDMA is a gather-index embedding DMA in ASAP7 at 1.0 GHz. It
takes descriptors and lists of 32-bit row indices on a 256-bit AXI4-Stream,
reads 128-byte rows from eight HBM3E pseudo-channels through eight hardened
lanes, and sends them out as 32 KB tiles on a 1,024-bit AXI4-Stream.

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   design_review
   models
   lane_layout
   top_layout
