include = "signoff/rx_strip.limits.toml"
design = "design.json"
# The constraint audits of the routed strip did not end within the tools' time-outs (60
# minutes for the audit at func SS), so every time-out is tripled.
patience = 3

[files]
synth = "build/flow/rx_strip/synth.v"
odb = "build/flow/rx_strip/final.odb"
gds = "build/flow/rx_strip/final.gds"

[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "rx_port"
lef = "build/flow/rx_port/rx_port.lef"
gds = "build/flow/rx_port/final.gds"
lib = { slow = "build/flow/rx_port/rx_port_SS.lib", typical = "build/flow/rx_port/rx_port_TT.lib", fast = "build/flow/rx_port/rx_port_FF.lib" }

# Scan flops replace the plain flops after synthesis and the chains are stitched
# after global placement, so the netlists are compared with the enable held low.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after synthesis, and the chains are stitched after global placement"

# Chain 0 passes from the core_clk flops to the APB flops through a lockup latch, which
# the stitch adds after global placement.
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latch between the core_clk and apb_clk flops of chain 0"

# The registers are word-aligned and the strip has no protection levels, so the two low
# address bits and the protection type are not read (interface specification, Strip
# ports, North edge).
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pprot[0]", "apb_pprot[1]", "apb_pprot[2]"]
reason = "APB byte address bits [1:0] and PPROT are ignored: every register is a word and no access is refused by its protection type"

# CROSSINGS
# The APB bridge hands each access to the core by a toggle through a two-flop
# synchronizer and answers by another, and each side reads the other's held words only
# once the toggle has crossed.
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.req_toggle", "u_apb_bridge.ack_toggle"]
reason = "request and answer toggles of the APB bridge, each through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.held_live", "u_apb_bridge.held_write", "u_apb_bridge.held_addr", "u_apb_bridge.held_wdata", "u_apb_bridge.held_strb"]
reason = "the held APB request, taken by the core side once the request toggle has crossed"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.held_rdata", "u_apb_bridge.held_err"]
reason = "the held answer, taken by the APB side once the answer toggle has crossed"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_rst_sync.u_sync.meta"]
reason = "core_rst_n is raw at the pin and enters only through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["apb_rst_n"]
to = ["u_apb_rst_sync.u_sync.meta"]
reason = "apb_rst_n is raw at the pin and enters only through its synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_rst_sync.u_sync.q"]
to = ["u_apb_bridge.u_core_rst_sync.meta"]
reason = "the synchronized core reset reaches the bridge's APB side through two flops, which keep a transfer from starting while the core is in reset"

# The partitions take their resets and their second scan input at their pins, and their
# own sign-off judges the synchronizers behind them.
[[crossing]]
scheme = "other"
from = ["rx_rst_n_*"]
to = ["u_port_*.rx_rst_n"]
reason = "rx_rst_n_p goes straight to its partition's pin, where the partition's rx_clk reset synchronizer takes it"

[[crossing]]
scheme = "other"
from = ["u_reg_chain.port_rst_n"]
to = ["u_port_*.core_rst_n"]
reason = "the port's core reset drives the partition's core_clk flops synchronously and reaches its rx_clk side only through the partition's reset synchronizer"

[[crossing]]
scheme = "other"
from = ["u_port_*.scan_out"]
to = ["u_port_*.scan_in"]
reason = "the link from a partition's rx_clk chain to its core_clk chain is a scan path: scan_en deselects every scan input in functional mode, and in shift mode both chains take scan_clk"

[[mode]]
name = "func"
sdc = ["constraints/rx_strip_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rx_strip_shift.sdc"]

# Nothing samples the scan ports in functional mode, so they keep 50 ps outside. Each
# scan_in is timed on the rx_clk of the partition that it enters.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.05]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.05]

# Shift mode gives every data port a delay of half the scan_clk period. The xb_, tx_ and
# apb_p outputs keep theirs, and the shift constraints take their paths out of timing.

[[timing.port]]
name = "phy_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "xb_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "tx_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "apb_p*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Feed points: the chip's bumps on a 50 um pitch for each rail, each feeding the M9
# straps of its rail under its 16 um pad, every bump whose centre lies inside the
# outline (written by scripts/bump_sources.tcl from the power grid of make pdn-rx_strip).
[power]
sources.VDD = [
  ["M9", 25.470, 18.000],
  ["M9", 25.470, 25.000],
  ["M9", 25.470, 32.000],
  ["M9", 75.470, 18.000],
  ["M9", 75.470, 25.000],
  ["M9", 75.470, 32.000],
  ["M9", 125.470, 18.000],
  ["M9", 125.470, 25.000],
  ["M9", 125.470, 32.000],
  ["M9", 25.470, 68.000],
  ["M9", 25.470, 75.000],
  ["M9", 25.470, 82.000],
  ["M9", 75.470, 68.000],
  ["M9", 75.470, 75.000],
  ["M9", 75.470, 82.000],
  ["M9", 125.470, 68.000],
  ["M9", 125.470, 75.000],
  ["M9", 125.470, 82.000],
  ["M9", 25.470, 118.000],
  ["M9", 25.470, 125.000],
  ["M9", 25.470, 132.000],
  ["M9", 75.470, 118.000],
  ["M9", 75.470, 125.000],
  ["M9", 75.470, 132.000],
  ["M9", 125.470, 118.000],
  ["M9", 125.470, 125.000],
  ["M9", 125.470, 132.000],
  ["M9", 25.470, 168.000],
  ["M9", 25.470, 175.000],
  ["M9", 25.470, 182.000],
  ["M9", 75.470, 168.000],
  ["M9", 75.470, 175.000],
  ["M9", 75.470, 182.000],
  ["M9", 125.470, 168.000],
  ["M9", 125.470, 175.000],
  ["M9", 125.470, 182.000],
  ["M9", 25.470, 218.000],
  ["M9", 25.470, 225.000],
  ["M9", 25.470, 232.000],
  ["M9", 75.470, 218.000],
  ["M9", 75.470, 225.000],
  ["M9", 75.470, 232.000],
  ["M9", 125.470, 218.000],
  ["M9", 125.470, 225.000],
  ["M9", 125.470, 232.000],
  ["M9", 25.470, 268.000],
  ["M9", 25.470, 275.000],
  ["M9", 25.470, 282.000],
  ["M9", 75.470, 268.000],
  ["M9", 75.470, 275.000],
  ["M9", 75.470, 282.000],
  ["M9", 125.470, 268.000],
  ["M9", 125.470, 275.000],
  ["M9", 125.470, 282.000],
  ["M9", 25.470, 318.000],
  ["M9", 25.470, 325.000],
  ["M9", 25.470, 332.000],
  ["M9", 75.470, 318.000],
  ["M9", 75.470, 325.000],
  ["M9", 75.470, 332.000],
  ["M9", 125.470, 318.000],
  ["M9", 125.470, 325.000],
  ["M9", 125.470, 332.000],
  ["M9", 25.470, 368.000],
  ["M9", 25.470, 375.000],
  ["M9", 25.470, 382.000],
  ["M9", 75.470, 368.000],
  ["M9", 75.470, 375.000],
  ["M9", 75.470, 382.000],
  ["M9", 125.470, 368.000],
  ["M9", 125.470, 375.000],
  ["M9", 125.470, 382.000],
  ["M9", 25.470, 418.000],
  ["M9", 25.470, 425.000],
  ["M9", 25.470, 432.000],
  ["M9", 75.470, 418.000],
  ["M9", 75.470, 425.000],
  ["M9", 75.470, 432.000],
  ["M9", 125.470, 418.000],
  ["M9", 125.470, 425.000],
  ["M9", 125.470, 432.000],
  ["M9", 25.470, 468.000],
  ["M9", 25.470, 475.000],
  ["M9", 25.470, 482.000],
  ["M9", 75.470, 468.000],
  ["M9", 75.470, 475.000],
  ["M9", 75.470, 482.000],
  ["M9", 125.470, 468.000],
  ["M9", 125.470, 475.000],
  ["M9", 125.470, 482.000],
  ["M9", 25.470, 518.000],
  ["M9", 25.470, 525.000],
  ["M9", 25.470, 532.000],
  ["M9", 75.470, 518.000],
  ["M9", 75.470, 525.000],
  ["M9", 75.470, 532.000],
  ["M9", 125.470, 518.000],
  ["M9", 125.470, 525.000],
  ["M9", 125.470, 532.000],
  ["M9", 25.470, 568.000],
  ["M9", 25.470, 575.000],
  ["M9", 25.470, 582.000],
  ["M9", 75.470, 568.000],
  ["M9", 75.470, 575.000],
  ["M9", 75.470, 582.000],
  ["M9", 125.470, 568.000],
  ["M9", 125.470, 575.000],
  ["M9", 125.470, 582.000],
  ["M9", 25.470, 618.000],
  ["M9", 25.470, 625.000],
  ["M9", 25.470, 632.000],
  ["M9", 75.470, 618.000],
  ["M9", 75.470, 625.000],
  ["M9", 75.470, 632.000],
  ["M9", 125.470, 618.000],
  ["M9", 125.470, 625.000],
  ["M9", 125.470, 632.000],
  ["M9", 25.470, 668.000],
  ["M9", 25.470, 675.000],
  ["M9", 25.470, 682.000],
  ["M9", 75.470, 668.000],
  ["M9", 75.470, 675.000],
  ["M9", 75.470, 682.000],
  ["M9", 125.470, 668.000],
  ["M9", 125.470, 675.000],
  ["M9", 125.470, 682.000],
  ["M9", 25.470, 718.000],
  ["M9", 25.470, 725.000],
  ["M9", 25.470, 732.000],
  ["M9", 75.470, 718.000],
  ["M9", 75.470, 725.000],
  ["M9", 75.470, 732.000],
  ["M9", 125.470, 718.000],
  ["M9", 125.470, 725.000],
  ["M9", 125.470, 732.000],
  ["M9", 25.470, 768.000],
  ["M9", 25.470, 775.000],
  ["M9", 25.470, 782.000],
  ["M9", 75.470, 768.000],
  ["M9", 75.470, 775.000],
  ["M9", 75.470, 782.000],
  ["M9", 125.470, 768.000],
  ["M9", 125.470, 775.000],
  ["M9", 125.470, 782.000],
  ["M9", 25.470, 818.000],
  ["M9", 25.470, 825.000],
  ["M9", 25.470, 832.000],
  ["M9", 75.470, 818.000],
  ["M9", 75.470, 825.000],
  ["M9", 75.470, 832.000],
  ["M9", 125.470, 818.000],
  ["M9", 125.470, 825.000],
  ["M9", 125.470, 832.000],
  ["M9", 25.470, 868.000],
  ["M9", 25.470, 875.000],
  ["M9", 25.470, 882.000],
  ["M9", 75.470, 868.000],
  ["M9", 75.470, 875.000],
  ["M9", 75.470, 882.000],
  ["M9", 125.470, 868.000],
  ["M9", 125.470, 875.000],
  ["M9", 125.470, 882.000],
  ["M9", 25.470, 918.000],
  ["M9", 25.470, 925.000],
  ["M9", 25.470, 932.000],
  ["M9", 75.470, 918.000],
  ["M9", 75.470, 925.000],
  ["M9", 75.470, 932.000],
  ["M9", 125.470, 918.000],
  ["M9", 125.470, 925.000],
  ["M9", 125.470, 932.000],
  ["M9", 25.470, 968.000],
  ["M9", 25.470, 975.000],
  ["M9", 75.470, 968.000],
  ["M9", 75.470, 975.000],
  ["M9", 125.470, 968.000],
  ["M9", 125.470, 975.000],
]
sources.VSS = [
  ["M9", 52.270, 43.000],
  ["M9", 52.270, 50.000],
  ["M9", 52.270, 57.000],
  ["M9", 42.270, 43.000],
  ["M9", 42.270, 50.000],
  ["M9", 42.270, 57.000],
  ["M9", 102.270, 43.000],
  ["M9", 102.270, 50.000],
  ["M9", 102.270, 57.000],
  ["M9", 92.270, 43.000],
  ["M9", 92.270, 50.000],
  ["M9", 92.270, 57.000],
  ["M9", 142.270, 43.000],
  ["M9", 142.270, 50.000],
  ["M9", 142.270, 57.000],
  ["M9", 52.270, 93.000],
  ["M9", 52.270, 100.000],
  ["M9", 52.270, 107.000],
  ["M9", 42.270, 93.000],
  ["M9", 42.270, 100.000],
  ["M9", 42.270, 107.000],
  ["M9", 102.270, 93.000],
  ["M9", 102.270, 100.000],
  ["M9", 102.270, 107.000],
  ["M9", 92.270, 93.000],
  ["M9", 92.270, 100.000],
  ["M9", 92.270, 107.000],
  ["M9", 142.270, 93.000],
  ["M9", 142.270, 100.000],
  ["M9", 142.270, 107.000],
  ["M9", 52.270, 143.000],
  ["M9", 52.270, 150.000],
  ["M9", 52.270, 157.000],
  ["M9", 42.270, 143.000],
  ["M9", 42.270, 150.000],
  ["M9", 42.270, 157.000],
  ["M9", 102.270, 143.000],
  ["M9", 102.270, 150.000],
  ["M9", 102.270, 157.000],
  ["M9", 92.270, 143.000],
  ["M9", 92.270, 150.000],
  ["M9", 92.270, 157.000],
  ["M9", 142.270, 143.000],
  ["M9", 142.270, 150.000],
  ["M9", 142.270, 157.000],
  ["M9", 52.270, 193.000],
  ["M9", 52.270, 200.000],
  ["M9", 52.270, 207.000],
  ["M9", 42.270, 193.000],
  ["M9", 42.270, 200.000],
  ["M9", 42.270, 207.000],
  ["M9", 102.270, 193.000],
  ["M9", 102.270, 200.000],
  ["M9", 102.270, 207.000],
  ["M9", 92.270, 193.000],
  ["M9", 92.270, 200.000],
  ["M9", 92.270, 207.000],
  ["M9", 142.270, 193.000],
  ["M9", 142.270, 200.000],
  ["M9", 142.270, 207.000],
  ["M9", 52.270, 243.000],
  ["M9", 52.270, 250.000],
  ["M9", 52.270, 257.000],
  ["M9", 42.270, 243.000],
  ["M9", 42.270, 250.000],
  ["M9", 42.270, 257.000],
  ["M9", 102.270, 243.000],
  ["M9", 102.270, 250.000],
  ["M9", 102.270, 257.000],
  ["M9", 92.270, 243.000],
  ["M9", 92.270, 250.000],
  ["M9", 92.270, 257.000],
  ["M9", 142.270, 243.000],
  ["M9", 142.270, 250.000],
  ["M9", 142.270, 257.000],
  ["M9", 52.270, 293.000],
  ["M9", 52.270, 300.000],
  ["M9", 52.270, 307.000],
  ["M9", 42.270, 293.000],
  ["M9", 42.270, 300.000],
  ["M9", 42.270, 307.000],
  ["M9", 102.270, 293.000],
  ["M9", 102.270, 300.000],
  ["M9", 102.270, 307.000],
  ["M9", 92.270, 293.000],
  ["M9", 92.270, 300.000],
  ["M9", 92.270, 307.000],
  ["M9", 142.270, 293.000],
  ["M9", 142.270, 300.000],
  ["M9", 142.270, 307.000],
  ["M9", 52.270, 343.000],
  ["M9", 52.270, 350.000],
  ["M9", 52.270, 357.000],
  ["M9", 42.270, 343.000],
  ["M9", 42.270, 350.000],
  ["M9", 42.270, 357.000],
  ["M9", 102.270, 343.000],
  ["M9", 102.270, 350.000],
  ["M9", 102.270, 357.000],
  ["M9", 92.270, 343.000],
  ["M9", 92.270, 350.000],
  ["M9", 92.270, 357.000],
  ["M9", 142.270, 343.000],
  ["M9", 142.270, 350.000],
  ["M9", 142.270, 357.000],
  ["M9", 52.270, 393.000],
  ["M9", 52.270, 400.000],
  ["M9", 52.270, 407.000],
  ["M9", 42.270, 393.000],
  ["M9", 42.270, 400.000],
  ["M9", 42.270, 407.000],
  ["M9", 102.270, 393.000],
  ["M9", 102.270, 400.000],
  ["M9", 102.270, 407.000],
  ["M9", 92.270, 393.000],
  ["M9", 92.270, 400.000],
  ["M9", 92.270, 407.000],
  ["M9", 142.270, 393.000],
  ["M9", 142.270, 400.000],
  ["M9", 142.270, 407.000],
  ["M9", 52.270, 443.000],
  ["M9", 52.270, 450.000],
  ["M9", 52.270, 457.000],
  ["M9", 42.270, 443.000],
  ["M9", 42.270, 450.000],
  ["M9", 42.270, 457.000],
  ["M9", 102.270, 443.000],
  ["M9", 102.270, 450.000],
  ["M9", 102.270, 457.000],
  ["M9", 92.270, 443.000],
  ["M9", 92.270, 450.000],
  ["M9", 92.270, 457.000],
  ["M9", 142.270, 443.000],
  ["M9", 142.270, 450.000],
  ["M9", 142.270, 457.000],
  ["M9", 52.270, 493.000],
  ["M9", 52.270, 500.000],
  ["M9", 52.270, 507.000],
  ["M9", 42.270, 493.000],
  ["M9", 42.270, 500.000],
  ["M9", 42.270, 507.000],
  ["M9", 102.270, 493.000],
  ["M9", 102.270, 500.000],
  ["M9", 102.270, 507.000],
  ["M9", 92.270, 493.000],
  ["M9", 92.270, 500.000],
  ["M9", 92.270, 507.000],
  ["M9", 142.270, 493.000],
  ["M9", 142.270, 500.000],
  ["M9", 142.270, 507.000],
  ["M9", 52.270, 543.000],
  ["M9", 52.270, 550.000],
  ["M9", 52.270, 557.000],
  ["M9", 42.270, 543.000],
  ["M9", 42.270, 550.000],
  ["M9", 42.270, 557.000],
  ["M9", 102.270, 543.000],
  ["M9", 102.270, 550.000],
  ["M9", 102.270, 557.000],
  ["M9", 92.270, 543.000],
  ["M9", 92.270, 550.000],
  ["M9", 92.270, 557.000],
  ["M9", 142.270, 543.000],
  ["M9", 142.270, 550.000],
  ["M9", 142.270, 557.000],
  ["M9", 52.270, 593.000],
  ["M9", 52.270, 600.000],
  ["M9", 52.270, 607.000],
  ["M9", 42.270, 593.000],
  ["M9", 42.270, 600.000],
  ["M9", 42.270, 607.000],
  ["M9", 102.270, 593.000],
  ["M9", 102.270, 600.000],
  ["M9", 102.270, 607.000],
  ["M9", 92.270, 593.000],
  ["M9", 92.270, 600.000],
  ["M9", 92.270, 607.000],
  ["M9", 142.270, 593.000],
  ["M9", 142.270, 600.000],
  ["M9", 142.270, 607.000],
  ["M9", 52.270, 643.000],
  ["M9", 52.270, 650.000],
  ["M9", 52.270, 657.000],
  ["M9", 42.270, 643.000],
  ["M9", 42.270, 650.000],
  ["M9", 42.270, 657.000],
  ["M9", 102.270, 643.000],
  ["M9", 102.270, 650.000],
  ["M9", 102.270, 657.000],
  ["M9", 92.270, 643.000],
  ["M9", 92.270, 650.000],
  ["M9", 92.270, 657.000],
  ["M9", 142.270, 643.000],
  ["M9", 142.270, 650.000],
  ["M9", 142.270, 657.000],
  ["M9", 52.270, 693.000],
  ["M9", 52.270, 700.000],
  ["M9", 52.270, 707.000],
  ["M9", 42.270, 693.000],
  ["M9", 42.270, 700.000],
  ["M9", 42.270, 707.000],
  ["M9", 102.270, 693.000],
  ["M9", 102.270, 700.000],
  ["M9", 102.270, 707.000],
  ["M9", 92.270, 693.000],
  ["M9", 92.270, 700.000],
  ["M9", 92.270, 707.000],
  ["M9", 142.270, 693.000],
  ["M9", 142.270, 700.000],
  ["M9", 142.270, 707.000],
  ["M9", 52.270, 743.000],
  ["M9", 52.270, 750.000],
  ["M9", 52.270, 757.000],
  ["M9", 42.270, 743.000],
  ["M9", 42.270, 750.000],
  ["M9", 42.270, 757.000],
  ["M9", 102.270, 743.000],
  ["M9", 102.270, 750.000],
  ["M9", 102.270, 757.000],
  ["M9", 92.270, 743.000],
  ["M9", 92.270, 750.000],
  ["M9", 92.270, 757.000],
  ["M9", 142.270, 743.000],
  ["M9", 142.270, 750.000],
  ["M9", 142.270, 757.000],
  ["M9", 52.270, 793.000],
  ["M9", 52.270, 800.000],
  ["M9", 52.270, 807.000],
  ["M9", 42.270, 793.000],
  ["M9", 42.270, 800.000],
  ["M9", 42.270, 807.000],
  ["M9", 102.270, 793.000],
  ["M9", 102.270, 800.000],
  ["M9", 102.270, 807.000],
  ["M9", 92.270, 793.000],
  ["M9", 92.270, 800.000],
  ["M9", 92.270, 807.000],
  ["M9", 142.270, 793.000],
  ["M9", 142.270, 800.000],
  ["M9", 142.270, 807.000],
  ["M9", 52.270, 843.000],
  ["M9", 52.270, 850.000],
  ["M9", 52.270, 857.000],
  ["M9", 42.270, 843.000],
  ["M9", 42.270, 850.000],
  ["M9", 42.270, 857.000],
  ["M9", 102.270, 843.000],
  ["M9", 102.270, 850.000],
  ["M9", 102.270, 857.000],
  ["M9", 92.270, 843.000],
  ["M9", 92.270, 850.000],
  ["M9", 92.270, 857.000],
  ["M9", 142.270, 843.000],
  ["M9", 142.270, 850.000],
  ["M9", 142.270, 857.000],
  ["M9", 52.270, 893.000],
  ["M9", 52.270, 900.000],
  ["M9", 52.270, 907.000],
  ["M9", 42.270, 893.000],
  ["M9", 42.270, 900.000],
  ["M9", 42.270, 907.000],
  ["M9", 102.270, 893.000],
  ["M9", 102.270, 900.000],
  ["M9", 102.270, 907.000],
  ["M9", 92.270, 893.000],
  ["M9", 92.270, 900.000],
  ["M9", 92.270, 907.000],
  ["M9", 142.270, 893.000],
  ["M9", 142.270, 900.000],
  ["M9", 142.270, 907.000],
  ["M9", 52.270, 943.000],
  ["M9", 52.270, 950.000],
  ["M9", 52.270, 957.000],
  ["M9", 42.270, 943.000],
  ["M9", 42.270, 950.000],
  ["M9", 42.270, 957.000],
  ["M9", 102.270, 943.000],
  ["M9", 102.270, 950.000],
  ["M9", 102.270, 957.000],
  ["M9", 92.270, 943.000],
  ["M9", 92.270, 950.000],
  ["M9", 92.270, 957.000],
  ["M9", 142.270, 943.000],
  ["M9", 142.270, 950.000],
  ["M9", 142.270, 957.000],
]


