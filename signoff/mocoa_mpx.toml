# mocoa_mpx top sign-off

include = "signoff/mocoa_mpx.limits.toml"
design = "designs/mocoa_mpx.json"
patience = 2

# The partition's views; an early run may point them at views of a placed partition
[vars]
partition_views = "build/mpx_macropixel"

[files]
synth = "build/mocoa_mpx/synth.v"
odb = "build/mocoa_mpx/final.odb"
gds = "build/mocoa_mpx/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/mocoa_mpx.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mocoa_mpx.sdc"]

[timing]
max_slew_ns = 0.75
max_delay_ns = 20.0

# SRAM input pins
[[timing.macro_pin]]
name = ["*u_sram/addr0*", "*u_sram/addr1*", "*u_sram/wmask0*"]
reason = "the SRAM's Liberty asks 0.04 ns on its address and mask pins, which no cell meets at the slow corner; the run-time view drops it, the pins are held to the SDC's 0.75 ns, and the view's setup, hold and delay tables do not vary with input slew"

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
modes = ["func"]
reason = "the core reset is asserted at any time and released through the core reset synchronizer on clk_core and the bridge fabric half's two-stage stretcher on clk_fabric"

[[crossing]]
scheme = "reset"
from = ["ahb_hresetn"]
to = ["u_bridge.u_core.fabric_stretch"]
modes = ["func"]
reason = "the bus reset is timed on clk_fabric for the fabric registers and reaches the core domain only through the bridge core half's two-stage stretcher"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.u_fabric.req", "u_bridge.u_fabric.req_tag"]
reason = "four-phase request into the core half; its tag is steady before the request rises and while it is high"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.u_core.ack", "u_bridge.u_core.ack_tag"]
reason = "four-phase acknowledge into the fabric half; its tag is set one core edge before the acknowledge rises and held while it is high"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.u_core.u_fabric_up_sync.q"]
reason = "the core half's clear, a level that follows the bus reset, into the fabric half"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.u_fabric.u_core_up_sync.q"]
reason = "the fabric half's view of the core reset, a level, into the core half, which arms only after seeing it fall and rise"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.u_fabric.launch_target", "u_bridge.u_fabric.launch_addr", "u_bridge.u_fabric.launch_write", "u_bridge.u_fabric.launch_wdata"]
reason = "the transfer is loaded at launch with the request and held until the next launch, which waits for the acknowledge; the core half reads it only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.u_core.rdata"]
reason = "the read data is loaded with the acknowledge and held until the request falls; the fabric half loads it only on the synchronized acknowledge"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flip-flop for a scan flip-flop and stitches the top's chains to scan_in and scan_out 18:16 and 19, which the RTL leaves unread and tied low"

# Macros
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
gds = "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds"
lib = { typical = "build/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib" }
model = ["tb/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]

[[macro]]
name = "mpx_macropixel"
lef = "build/mocoa_mpx/views/mpx_macropixel.lef"
gds = "$partition_views/final.gds"
lib = { slow = "$partition_views/mpx_macropixel_ss.lib", typical = "$partition_views/mpx_macropixel_tt.lib", fast = "$partition_views/mpx_macropixel_ff.lib" }

[power]
workload = "test=workload"
