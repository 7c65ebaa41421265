include = "signoff/lle_port.limits.toml"
design = "designs/lle_port.json"
# In shift the tester drives the scan, PHY and core clock inputs from one clock, which the
# constraints split in two so that the core-side ports count from the core registers.
related_clocks = [["scan_clk", "scan_core_clk"]]

[files]
synth = "build/lle_port/synth.v"
def = "build/lle_port/final.def"
gds = "build/lle_port/final.gds"

[[mode]]
name = "full"
sdc = ["constraints/lle_port.full.sdc"]

[[mode]]
name = "half"
sdc = ["constraints/lle_port.half.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lle_port.shift.sdc"]

# PHY lanes, both directions from the PHY clock's edge at the partition's pin, as the top and the
# PHY see them. Receive: the top's 35% of the port period plus 44 ps for the top's pin-to-partition
# path. Transmit: the top's 35% plus 71 ps for the top's PHY clock buffer, lane buffer and wire.
[[timing.port]]
name = ["rx_lane*"]
modes = ["full"]
input_ns = [0.0, 0.3555]
against = "pin"

[[timing.port]]
name = ["rx_lane*"]
modes = ["half"]
input_ns = [0.0, 0.6666]
against = "pin"

[[timing.port]]
name = ["tx_lane*"]
modes = ["full"]
output_ns = [0.0, 0.3822]
against = "pin"

[[timing.port]]
name = ["tx_lane*"]
modes = ["half"]
output_ns = [0.0, 0.6933]
against = "pin"

# In shift the tester drives the PHY clock pins, and the transmit lanes count from its edge
# there. The receive lanes count from the mean scan clock arrival, as every other tester input.
[[timing.port]]
name = ["tx_lane*"]
modes = ["shift"]
output_ns = [0.0, 2.5]
against = "pin"

# core-side boundary: 55% of the core period outside the partition; the scan ports outside test too
[[timing.port]]
name = ["req_credit", "req_taken*", "rsp_valid", "rsp_data*", "rsp_seq*", "rsp_kind*", "cfg_rx*", "cfg_tx*", "scan_in*"]
modes = ["full", "half"]
input_ns = [0.0, 0.4888]

[[timing.port]]
name = ["req_valid", "req_data*", "rsp_freed*", "rsp_tx_ready", "scan_out*"]
modes = ["full", "half"]
output_ns = [0.0, 0.4888]

# scan ports: the tester's 40% of the scan period plus 10% for the top's wiring
[[timing.port]]
name = ["scan_in*", "scan_en"]
modes = ["shift"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 2.5]

# every other port in shift: launched or captured by the tester or the top on the same scan clock
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# drive and load of every port, as at the top
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# resets: asserted asynchronously, released through two stages in each domain
# scan outputs, first so that they take the chain ends of every domain
[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out"]
reason = "a scan output carries the last flip-flop of its chain, which the tester reads only in shift mode, where every clock is the scan clock; in the functional modes it is not read"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "rx_rst_n", "tx_rst_n"]
modes = ["shift"]
reason = "in scan mode the tester drives the resets straight to the registers through the synchronizers' bypass"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "rx_rst_n", "tx_rst_n"]
modes = ["full", "half"]
reason = "each domain releases its reset, and the AND of its own and the other side's for a crossing FIFO, through a synchronizer"

# FIFO pointers, credit word counts and status bits
[[crossing]]
scheme = "synchroniser"
from = ["u_req_cdc.publish_gray_q*", "u_req_cdc.read_gray_q*", "u_rsp_cdc.wr_gray_q*", "u_rsp_cdc.window_q[0][0]*", "u_rsp_cdc.window_q[1][0]*",
  "u_credit_cdc.released_gray_q*", "u_credit_cdc.seq_gray_q*", "u_credit_cdc.taken_gray_q*"]
gated_by = ["u_tx_loaded_sync.stage2_q"]
reason = "Gray-coded FIFO pointers, released count, next sequence number and taken count, one bit changing at a time"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_rst_sync.stage2_q", "u_rx_core_rst_sync.stage2_q", "u_rx_rst_sync.stage2_q", "u_tx_core_rst_sync.stage2_q", "u_rx_deskew.out_locked_q*"]
reason = "single status bits: a domain out of reset, the receive side aligned"

[[crossing]]
scheme = "synchroniser"
from = ["rx_half_rate", "tx_half_rate"]
gated_by = ["u_rx_clkmux.u_full_stage2", "u_rx_clkmux.u_half_stage2", "u_tx_clkmux.u_full_stage2", "u_tx_clkmux.u_half_stage2"]
reason = "rate selects change only at link retrain; each clock multiplexer leg samples its own on two falling-edge stages, interlocked by the other leg's enable"

# FIFO words
[[crossing]]
scheme = "qualified"
from = ["u_req_cdc.entry_q*", "u_rsp_cdc.mem*"]
reason = "FIFO entries are read only once the synchronized write pointer shows them written"

# configuration copies
[[crossing]]
scheme = "static"
from = ["cfg_rx"]
reason = "RX_CFG's one used bit is copied into the receive domain only while that domain is held in reset, and the copy holds while it runs"

[[crossing]]
scheme = "synchroniser"
from = ["tx_cfg_frozen_q"]
reason = "single status bit: the core side's copy of TX_CFG is frozen"

[[crossing]]
scheme = "synchroniser"
from = ["tx_cfg_loaded_q"]
gated_by = ["u_tx_ready_sync.stage2_q"]
reason = "single status bit: the packer has loaded the frozen TX_CFG; the core side takes it only once the transmit side is seen out of reset"

[[crossing]]
scheme = "qualified"
from = ["tx_burst_max_q*", "tx_align_interval_q*"]
reason = "the frozen TX_CFG copy changes only while the transmit side is in reset, and the packer leaves reset only after the frozen flag has crossed"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after placement"

[power]
workload = "test=workload"

# the register files of the top, which the partition's bench runs around it
[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["models/fakeregfile_128x64.v"]

# coverage
[[coverage.exclude]]
module = "lle_tx_pack"
text = ["since_align_q != 8'hFF"]
reason = "an alignment beat clears the count, and a burst starts only below align_limit, so the count peaks at align_interval - 1 (254) and never reaches the held value"

# register bits that the port carries but does not use
[[allow]]
what = "unread_input"
names = ["cfg_rx[1]", "cfg_rx[2]", "cfg_rx[3]", "cfg_rx[4]", "cfg_rx[5]", "cfg_rx[6]", "cfg_rx[7]", "cfg_tx[5]", "cfg_tx[6]", "cfg_tx[7]"]
reason = "cfg_rx carries bits 7:0 of RX_CFG and cfg_tx bits 15:0 of TX_CFG; RX_CFG bits 7:1 and TX_CFG bits 7:5 are reserved and unused by the port"
