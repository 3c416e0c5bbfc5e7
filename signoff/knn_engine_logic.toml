# ==============================================================
#  knn_engine_logic.toml   knn_engine sign-off settings for the logic checks
# ==============================================================

# ---------------------------------------------------------------
#  Register handshake between clk_reg and clk_core
# ---------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_bridge.request"]
to     = ["u_csr.u_req_sync.stage1"]
reason = "request level of the four-phase handshake, taken into clk_core by sync_2ff"

[[crossing]]
scheme = "synchroniser"
from   = ["u_csr.access_ack"]
to     = ["u_reg_bridge.u_ack_sync.stage1"]
reason = "acknowledge level of the four-phase handshake, taken into clk_reg by sync_2ff"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_bridge.access_addr", "u_reg_bridge.access_wdata", "u_reg_bridge.access_we"]
reason = "held access, loaded before the request rises and constant until the acknowledge returns. clk_core reads it only on perform, which follows the request synchronizer."

[[crossing]]
scheme = "qualified"
from   = ["u_csr.access_rdata"]
to     = ["u_reg_bridge.reg_rdata"]
reason = "read data, loaded with the acknowledge and constant until the next request. reg_rdata loads it only on finish, which follows the acknowledge synchronizer."

# ---------------------------------------------------------------
#  Resets
# ---------------------------------------------------------------
[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_core_n"]
reason = "asserts asynchronously into u_core_reset, which releases it on clk_core after two plain flops"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_reg_n"]
reason = "asserts asynchronously into u_reg_reset on clk_reg and u_handshake_reset on clk_core, each releasing after two plain flops"

# Reset bypass of the shift mode
[[crossing]]
scheme = "other"
modes  = ["shift"]
from   = ["rst_core_n", "rst_reg_n"]
reason = "test_mode is 1 in the shift mode and routes both reset pins past their synchronizers, so the pins act as plain test inputs there. They reach the synchronous resets and what these qualify, such as clock gate enables and the handshake's perform, and where the request level is gated with the early reset (releases 1.3 and 2.1), rst_reg_n also reaches the first stage of u_csr.u_req_sync through u_early_select and the request gate"

# ---------------------------------------------------------------
#  Scan enable
# ---------------------------------------------------------------
# The check takes scan_en as 0 once scan flops read it, so this entry
# matches only a netlist from before the scan swap. It names no end
# point, since one would match nothing in the routed layout.
[[crossing]]
scheme = "static"
modes  = ["shift"]
from   = ["scan_en"]
reason = "tester input into the test enables of every clock gate and partition. It changes only between shift and capture, a whole shift cycle ahead of the next edge of either clock. The shift constraints time it on clk_core and give it one clk_reg period into the reg_bridge clock gates"

