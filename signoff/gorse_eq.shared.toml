# SRAMS
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched during placement, and the RTL has the scan ports with scan_out tied low"

# RESETS
[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["capture", "shift"]
reason = "test_mode bypasses every reset synchronizer, so the tester drives the resets straight to the flops"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "rst_n is sampled by a two-stage synchronizer in both domains; ring_rst_n asserts asynchronously in the ring node and is released through a two-stage synchronizer"

# RING AND CORE
[[crossing]]
scheme = "synchroniser"
from = ["u_ring/ctrl_toggle", "u_ring/request_toggle", "u_ring/status_toggle", "u_ring/answer_toggle"]
reason = "toggles of the four handshakes between the ring node and the core, each into an eq_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_reset_sync/stage2_q", "u_core_reset_seq/delay2_q"]
reason = "each domain's own reset sampled in the other: the ring node's reset by the core's reset sequencer, the core's reset by an eq_sync in the ring"

[[crossing]]
scheme = "qualified"
from = ["u_ring/ctrl_held", "u_ring/request_address", "u_ring/request_data"]
reason = "CTRL and the pinv write request are held in the ring while their toggles cross, and the core loads them on the toggle's edge"

[[crossing]]
scheme = "qualified"
from = ["u_ring/status_hold", "u_ring/answer_granted"]
reason = "the status word and the grant are held in the core while their toggles cross, and the ring loads them on the toggle's edge"
