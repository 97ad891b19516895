r02: tile through detailed placement at W = 7
=============================================

The first full-size tile run (RTL of commit 3d82855 at W = 7, flow of
commit 784fce5): synthesis, scan swap, floorplan, grid, slice placement,
global placement, repair and detailed placement at 8 threads.

The first attempt released the tap cells together with the slice flops
before global placement, and the early sign-off of the placed database
found 421 cells more than 30 um from a tap. The global placement step now
releases only the slice flops, and the floorplan check confirms that every
tap stays fixed.

=================  ===========
figure             value
=================  ===========
cells              31,941 at synthesis, 4,675 flops
core               128.3 x 64.3 um
utilization        57.8%
WNS / TNS (SS)     +0.4 ps / 0
slices within 2um  3,136 of 3,136
ci-tile-place      267 s
=================  ===========

The worst path in the flow's view is ``scan_en`` to the SE pins through its
buffer tree. The flow times ``scan_en`` as a live input, so that repair
buffers it, while sign-off holds it constant in each mode. The worst
register-to-register path was +152 ps.
