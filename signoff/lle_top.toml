include = ["signoff/lle_top.limits.toml", "signoff/lle_top.bumps.toml"]
design = "design.json"
# the flat top holds about 160,000 cells with the partitions
patience = 4

[files]
synth = "build/lle_top/synth.v"
def = "build/lle_top/final.def"
gds = "build/lle_top/final.gds"

[[mode]]
name = "full"
sdc = ["constraints/lle_top.full.sdc"]

[[mode]]
name = "half"
sdc = ["constraints/lle_top.half.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lle_top.shift.sdc"]

# every port in shift: the tester's 40% of the scan period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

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

[[macro]]
name = "lle_port"
lef = "build/lle_port/views/lle_port.lef"
gds = "build/lle_port/final.gds"
lib = { slow = "build/lle_port/views/lle_port.slow.lib", typical = "build/lle_port/views/lle_port.typical.lib", fast = "build/lle_port/views/lle_port.fast.lib" }

# resets and rate selects
[[crossing]]
scheme = "other"
from = ["core_rst_n", "p*_rx_rst_n", "p*_tx_rst_n"]
modes = ["shift"]
reason = "in scan mode the tester drives the resets straight to the registers through the synchronizers' bypass"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["full", "half"]
reason = "released through the core reset synchronizer; the partitions synchronize their own copy"

[[crossing]]
scheme = "other"
from = ["p*_rx_rst_n", "p*_tx_rst_n", "p*_rx_half_rate", "p*_tx_half_rate"]
reason = "wired straight to the partitions, whose own runs check the synchronizers behind these pins"

# into the partitions' views, whose own runs check what lies behind these pins
[[crossing]]
scheme = "other"
from = ["u_core_rst_sync.stage2_q"]
to = ["u_port*.core_rst_n"]
reason = "the synchronized core reset; each partition synchronizes it again into its receive and transmit domains, which its own run checks"

[[crossing]]
scheme = "static"
from = ["u_cfg.rx_config"]
to = ["u_port*.cfg_rx"]
reason = "RX_CFG; the partition copies its one used bit only while its receive domain is held in reset"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_port*.scan_in"]
reason = "scan data; the tester holds it outside test, and every scan flop ignores it while scan_en is 0"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after placement"

[power]
workload = "test=workload"

# The supplies are fed at the bumps, whose points the floorplan writes. The committed copy is
# included above, and must equal the one that the build wrote.
[[rebuilt]]
committed = "signoff/lle_top.bumps.toml"
built = "build/lle_top/bumps.toml"

# coverage
[[coverage.exclude]]
module = "lle_tx_pack"
text = ["since_align_q != 8'hFF"]
reason = "an alignment beat clears the count, and a burst starts only below align_limit, so the count peaks at align_interval - 1 (254) and never reaches the held value"
