# Carrollite-GDMA

Carrollite-GDMA is a gather-index embedding DMA for ASAP7 at 1.0 GHz: eight
hardened lanes (`gdma_lane`) under a top (`gdma`). It takes descriptors and
32-bit index lists on a 256-bit AXI4-Stream, reads 128-byte rows from eight
HBM3E pseudo-channels, and sends 32 KB tiles on a 1,024-bit AXI4-Stream.

Status: the interface is specified in `doc/interface.rst`. Nothing is built
yet, so no target is met.
