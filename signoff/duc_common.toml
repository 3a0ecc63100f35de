# ==============================================================================
# duc_common.toml    Sign-off entries of every duc layout
# ==============================================================================

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the chains are stitched after global placement, and the RTL ties scan_out low"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

# Each reset asserts at its pin and releases through the two flops of its own
# reset_sync
[[crossing]]
scheme = "reset"
from   = ["pix_rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "asynchronous assertion, release through reset_sync in its own domain"

[[crossing]]
scheme = "other"
from   = ["pix_rst_n", "ring_rst_n"]
modes  = ["shift", "capture"]
reason = "test_mode bypasses both reset synchronizers, so the tester drives every register's reset from the pin and holds it around capture"

# Configuration handshake: the request and the acknowledge each cross through
# a sync_2ff, and the holding copy is taken only while the synchronized
# request is high and the acknowledge still low
[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg_sync.request_q"]
reason = "request level of the configuration handshake, into u_cfg_sync.u_request_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg_sync.acknowledge_q"]
reason = "acknowledge level of the configuration handshake, into u_cfg_sync.u_acknowledge_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg_sync.holding_config", "u_cfg_sync.holding_commit", "u_cfg_sync.holding_clear"]
reason = "holding copy, stable while the request is high, taken through the staging clock gate enabled by the synchronized request"

# Sticky status levels into the ring domain
[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg_sync.sticky_q", "u_cfg_sync.cfg_loaded_q"]
reason = "status levels, read by the ring through u_cfg_sync.u_status_sync"
