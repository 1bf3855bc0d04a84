Staging buffers per partition
=============================

The partition's one sizing parameter, ``STAGING_BUFFERS``, may be 2 to 4. The
cell counts below decided it. The synthesis counts come from the partition RTL
as it stood before the read fill start was added (synthesis at SS, LVT,
registers kept, SRAMs as black boxes, no scan, tree or repair); the placed
count from route 4 of the partition (``runs/channel_route_1.rst``).

=================  ======================  ===================================
STAGING_BUFFERS    cells after synthesis   cells as placed (no taps or fill)
=================  ======================  ===================================
2                  14,782                  not built
3                  15,167                  not built
4                  16,190                  22,770 (16,977 after synthesis)
=================  ======================  ===================================

Four buffers come nearest the planned 26,000 cells as placed and are the only
setting that reaches the full rate with reads and results running together
(two buffers give at most half rate each way, 0.48 beats per cycle in the
reference model's workload). The partition is built with 4.
