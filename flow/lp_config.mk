# release 1.3's settings where they differ from flow/config.mk, by stage of the flow

# threads: CI runs this flow beside the release's. Synthesis stamps its count, so each call must use the same.
export SYNTH_THREADS := 6
export PNR_THREADS := 6

# floorplan: the frozen outline holds the smaller netlist, which starts below the release's 62%
FLOORPLAN_CHECK_OPTIONS := --frozen-outline

# clock tree: sink clusters of at most 8 clock pins are driven by the smallest buffer, which halves the
# internal power of the tree's last level against the builder's own choice of buf_4. The option follows the
# tools' own ones, which their make include sets.
export CTS_OPTIONS += -sink_clustering_buffer sg13g2_buf_2
