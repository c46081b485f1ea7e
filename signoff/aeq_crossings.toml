# RESET PINS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync_core.stage1", "u_reset_sync_core.rst_n"]
modes = ["func"]
reason = "core reset pin, asserted asynchronously and released by the two-flop reset synchronizer on clk"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_reset_sync_fabric.stage1", "u_reset_sync_fabric.rst_n"]
modes = ["func"]
reason = "fabric reset pin, asserted asynchronously and released by the two-flop reset synchronizer on hclk"

# The pin copy beside the fabric synchronizer lets the slave see hresetn fall again in its reset window. It is one
# flop, which the reset scheme does not take, so it is listed on its reason. AHB-Lite releases hresetn just after an
# edge of hclk, so that flop settles at the first edge, and an assertion near an edge is seen at the next one.
[[crossing]]
scheme = "other"
from = ["hresetn"]
to = ["u_reset_sync_fabric.pin_low"]
modes = ["func"]
reason = "fabric reset pin into the slave's reset window through one flop that the pin sets at once and that releases on the synchronous deassertion of hresetn"

[[crossing]]
scheme = "other"
from = ["hresetn"]
to = ["u_reset_sync_fabric.pin_low"]
modes = ["shift"]
reason = "fabric reset pin in shift, where the pin copy is part of no chain"

# The reset synchronizers keep the only flop with an asynchronous reset, which has no scan twin, so they stay out
# of the chains and shift sees the same structure as function.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync_core.stage1", "u_reset_sync_core.rst_n"]
modes = ["shift"]
reason = "core reset pin in shift, where its synchronizer is part of no chain"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_reset_sync_fabric.stage1", "u_reset_sync_fabric.rst_n"]
modes = ["shift"]
reason = "fabric reset pin in shift, where its synchronizer is part of no chain"

# HANDSHAKES
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.cfg_req", "u_regs.tap_req"]
to = ["u_core_cfg.u_sync_cfg_req.stage1", "u_core_cfg.u_sync_tap_req.stage1"]
reason = "configuration and tap readback requests, four-phase handshakes into aeq_sync on clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_cfg.cfg_ack", "u_core_cfg.cfg_need", "u_core_cfg.tap_ack"]
to = ["u_regs.u_sync_cfg_ack.stage1", "u_regs.u_sync_cfg_need.stage1", "u_regs.u_sync_tap_ack.stage1"]
reason = "acknowledges and the core's request for the applied set, levels into aeq_sync on hclk"

# RESET STATUS BETWEEN DOMAINS
[[crossing]]
scheme = "synchroniser"
from = ["u_core_cfg.reset_shift[2]"]
to = ["u_regs.u_sync_core_reset.stage1"]
reason = "core reset status into aeq_sync on hclk. It lasts three core cycles past the reset and clears the fabric side of both handshakes."

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_sync_core_reset.q"]
to = ["u_core_cfg.u_sync_reset_seen.stage1"]
reason = "the core reset status as the fabric has seen it (its synchronizer's second stage, which synthesis names after the output q), back into aeq_sync on clk. The core arms its request takes on it."

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_sync_fabric.rst_n"]
to = ["u_core_cfg.u_sync_fabric_reset.stage1"]
reason = "synchronized fabric reset into aeq_sync on clk. It clears the core side of both handshakes."

# HELD DATA
# Synthesis names the copy of STEP_INIT after its output, step_init.
[[crossing]]
scheme = "qualified"
from = ["u_regs.snap_*"]
to = ["u_core_cfg.copy_*", "u_core_cfg.step_init"]
reason = "the snapshot loads no later than the request rises and is held until the acknowledge, and the copy registers are clocked only through the gate that the synchronized request opens"

[[crossing]]
scheme = "qualified"
from = ["u_regs.tap_index"]
to = ["u_core_cfg.tap_hold"]
reason = "the fabric holds the tap index while the request is high, and the hold register is clocked only through the gate that the synchronized request opens"

[[crossing]]
scheme = "qualified"
from = ["u_core_cfg.tap_hold"]
to = ["u_regs.ahb_hrdata"]
reason = "the hold register is stable from the acknowledge until the request falls, and the read data is loaded only when the synchronized acknowledge is seen"

# UNREAD BUS BITS
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "SEQ is taken like NONSEQ and BUSY like IDLE, so only HTRANS[1] is decoded"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "no register field lies above bit 15, and the other bits of a write are not stored"
