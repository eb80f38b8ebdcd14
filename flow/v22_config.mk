# release 2.2's settings where they differ from release 2.0's (flow/v2_config.mk, read first), by stage of
# the flow
include flow/v2_config.mk

# repairs and stage timing: the core reset's assertion reaches the memories, the clock gates' enables and
# the outputs through the clear pins of the registers it clears, within the cycle
export RESET_ARCS := u_core_reset_sync.g_sync_entry.domain_rst_n_q*

# repairs: the reset's paths add work to the repairs at placement, where the reset register still has the
# registers' ideal clock, and release 2.2's first layout took 170.23 mW against release 2.0's goal of
# 170.0 mW (R20 record). After the tree's repairs the slack above the setup margin goes back for power.
export POWER_RECOVERY := 100
