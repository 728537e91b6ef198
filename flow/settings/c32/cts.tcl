# The first trees at 32 containers put BUFx4 cells on the trunk, each 61 ps at SS, and reached their gated
# registers at 346 ps, 4 ps under the insertion limit before routing. Clusters of 32 sinks within 50 um take one
# branch level less for most registers, and the tree then reached them at 334 ps.
set cts(drives) {BUFx8 BUFx12f BUFx16f}
set cts(sink_cluster_size) 32
set cts(sink_cluster_diameter) 50
