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
reason = "the core reset is asserted at any time and released through the core reset synchronizer on clk_core, whose output alone resets the core domain"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.q"]
to = ["u_bridge.u_fabric.core_stretch"]
modes = ["func"]
reason = "the synchronized core reset also clears the bridge fabric half's two-stage stretcher asynchronously, so that half sees every core reset that the core domain takes; the stretcher and the mpx_sync behind it release the view on clk_fabric"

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
from = ["u_bridge.u_fabric.core_cleared"]
reason = "the fabric half's flag that it has seen the core half's clear since the bus reset, a level, into the core half, which clears while it is low"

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

# Structure: bus inputs that the slave leaves unread and read-data bits that are always 0, as the interface's
# AHB-Lite slave and register sections describe
[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]"]
reason = "only word transfers are served (any other ahb_hsize ends with ERROR), so the byte address bits are not used"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[14]", "ahb_haddr[15]", "ahb_haddr[16]", "ahb_haddr[17]", "ahb_haddr[18]", "ahb_haddr[19]", "ahb_haddr[20]", "ahb_haddr[21]", "ahb_haddr[22]", "ahb_haddr[23]", "ahb_haddr[24]", "ahb_haddr[25]", "ahb_haddr[26]", "ahb_haddr[27]", "ahb_haddr[28]", "ahb_haddr[29]", "ahb_haddr[30]", "ahb_haddr[31]"]
reason = "the slave decodes ahb_haddr[13:0]; the system's decoder selects it with ahb_hsel"

[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "an AHB-Lite slave may serve every beat as a single transfer and ignore protection; a transfer starts when ahb_htrans[1] is high (NONSEQ or SEQ), and IDLE and BUSY, which differ only in ahb_htrans[0], are both ignored"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "no writable register field lies above bit 19"

[[allow]]
what = "constant_output"
names = ["ahb_hrdata[21]", "ahb_hrdata[23]", "ahb_hrdata[25]", "ahb_hrdata[28]", "ahb_hrdata[29]", "ahb_hrdata[31]"]
reason = "these bits read 0 in every register: no register field lies above bit 19, and ID (0x4D505834) has 0 in them"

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
# The top is fed at the west and east ends of its met5 straps, as the floorplan plans.
# power sources: begin, written by flow/mocoa_mpx/power_sources.py from the grid stage's list
sources.VDD = [["met5", 1.00, 27.20], ["met5", 2253.00, 27.20], ["met5", 1.00, 54.40], ["met5", 2253.00, 54.40], ["met5", 1.00, 81.60], ["met5", 2253.00, 81.60], ["met5", 1.00, 108.80], ["met5", 2253.00, 108.80], ["met5", 1.00, 136.00], ["met5", 2253.00, 136.00], ["met5", 1.00, 163.20], ["met5", 2253.00, 163.20], ["met5", 1.00, 190.40], ["met5", 2253.00, 190.40], ["met5", 1.00, 217.60], ["met5", 2253.00, 217.60], ["met5", 1.00, 244.80], ["met5", 2253.00, 244.80], ["met5", 1.00, 272.00], ["met5", 2253.00, 272.00], ["met5", 1.00, 299.20], ["met5", 2253.00, 299.20], ["met5", 1.00, 326.40], ["met5", 2253.00, 326.40], ["met5", 1.00, 353.60], ["met5", 2253.00, 353.60], ["met5", 1.00, 380.80], ["met5", 2253.00, 380.80], ["met5", 1.00, 408.00], ["met5", 2253.00, 408.00], ["met5", 1.00, 435.20], ["met5", 2253.00, 435.20], ["met5", 1.00, 462.40], ["met5", 2253.00, 462.40], ["met5", 1.00, 489.60], ["met5", 2253.00, 489.60], ["met5", 1.00, 516.80], ["met5", 2253.00, 516.80], ["met5", 1.00, 544.00], ["met5", 2253.00, 544.00], ["met5", 1.00, 571.20], ["met5", 2253.00, 571.20], ["met5", 1.00, 598.40], ["met5", 2253.00, 598.40], ["met5", 1.00, 625.60], ["met5", 2253.00, 625.60], ["met5", 1.00, 652.80], ["met5", 2253.00, 652.80], ["met5", 1.00, 680.00], ["met5", 2253.00, 680.00], ["met5", 1.00, 707.20], ["met5", 2253.00, 707.20], ["met5", 1.00, 734.40], ["met5", 2253.00, 734.40], ["met5", 1.00, 761.60], ["met5", 2253.00, 761.60], ["met5", 1.00, 788.80], ["met5", 2253.00, 788.80], ["met5", 1.00, 816.00], ["met5", 2253.00, 816.00], ["met5", 1.00, 843.20], ["met5", 2253.00, 843.20], ["met5", 1.00, 870.40], ["met5", 2253.00, 870.40], ["met5", 1.00, 897.60], ["met5", 2253.00, 897.60], ["met5", 1.00, 924.80], ["met5", 2253.00, 924.80], ["met5", 1.00, 952.00], ["met5", 2253.00, 952.00], ["met5", 1.00, 979.20], ["met5", 2253.00, 979.20], ["met5", 1.00, 1006.40], ["met5", 2253.00, 1006.40], ["met5", 1.00, 1033.60], ["met5", 2253.00, 1033.60], ["met5", 1.00, 1060.80], ["met5", 2253.00, 1060.80], ["met5", 1.00, 1088.00], ["met5", 2253.00, 1088.00], ["met5", 1.00, 1115.20], ["met5", 2253.00, 1115.20], ["met5", 1.00, 1142.40], ["met5", 2253.00, 1142.40], ["met5", 1.00, 1169.60], ["met5", 2253.00, 1169.60], ["met5", 1.00, 1196.80], ["met5", 2253.00, 1196.80], ["met5", 1.00, 1224.00], ["met5", 2253.00, 1224.00], ["met5", 1.00, 1251.20], ["met5", 2253.00, 1251.20], ["met5", 1.00, 1278.40], ["met5", 2253.00, 1278.40], ["met5", 1.00, 1305.60], ["met5", 2253.00, 1305.60], ["met5", 1.00, 1332.80], ["met5", 2253.00, 1332.80], ["met5", 1.00, 1360.00], ["met5", 2253.00, 1360.00], ["met5", 1.00, 1387.20], ["met5", 2253.00, 1387.20], ["met5", 1.00, 1414.40], ["met5", 2253.00, 1414.40], ["met5", 1.00, 1441.60], ["met5", 2253.00, 1441.60], ["met5", 1.00, 1468.80], ["met5", 2253.00, 1468.80], ["met5", 1.00, 1496.00], ["met5", 2253.00, 1496.00], ["met5", 1.00, 1523.20], ["met5", 2253.00, 1523.20], ["met5", 1.00, 1550.40], ["met5", 2253.00, 1550.40], ["met5", 1.00, 1577.60], ["met5", 2253.00, 1577.60], ["met5", 1.00, 1604.80], ["met5", 2253.00, 1604.80], ["met5", 1.00, 1632.00], ["met5", 2253.00, 1632.00], ["met5", 1.00, 1659.20], ["met5", 2253.00, 1659.20], ["met5", 1.00, 1686.40], ["met5", 2253.00, 1686.40], ["met5", 1.00, 1713.60], ["met5", 2253.00, 1713.60], ["met5", 1.00, 1740.80], ["met5", 2253.00, 1740.80], ["met5", 1.00, 1768.00], ["met5", 2253.00, 1768.00], ["met5", 1.00, 1795.20], ["met5", 2253.00, 1795.20]]
sources.VSS = [["met5", 1.00, 13.60], ["met5", 2253.00, 13.60], ["met5", 1.00, 40.80], ["met5", 2253.00, 40.80], ["met5", 1.00, 68.00], ["met5", 2253.00, 68.00], ["met5", 1.00, 95.20], ["met5", 2253.00, 95.20], ["met5", 1.00, 122.40], ["met5", 2253.00, 122.40], ["met5", 1.00, 149.60], ["met5", 2253.00, 149.60], ["met5", 1.00, 176.80], ["met5", 2253.00, 176.80], ["met5", 1.00, 204.00], ["met5", 2253.00, 204.00], ["met5", 1.00, 231.20], ["met5", 2253.00, 231.20], ["met5", 1.00, 258.40], ["met5", 2253.00, 258.40], ["met5", 1.00, 285.60], ["met5", 2253.00, 285.60], ["met5", 1.00, 312.80], ["met5", 2253.00, 312.80], ["met5", 1.00, 340.00], ["met5", 2253.00, 340.00], ["met5", 1.00, 367.20], ["met5", 2253.00, 367.20], ["met5", 1.00, 394.40], ["met5", 2253.00, 394.40], ["met5", 1.00, 421.60], ["met5", 2253.00, 421.60], ["met5", 1.00, 448.80], ["met5", 2253.00, 448.80], ["met5", 1.00, 476.00], ["met5", 2253.00, 476.00], ["met5", 1.00, 503.20], ["met5", 2253.00, 503.20], ["met5", 1.00, 530.40], ["met5", 2253.00, 530.40], ["met5", 1.00, 557.60], ["met5", 2253.00, 557.60], ["met5", 1.00, 584.80], ["met5", 2253.00, 584.80], ["met5", 1.00, 612.00], ["met5", 2253.00, 612.00], ["met5", 1.00, 639.20], ["met5", 2253.00, 639.20], ["met5", 1.00, 666.40], ["met5", 2253.00, 666.40], ["met5", 1.00, 693.60], ["met5", 2253.00, 693.60], ["met5", 1.00, 720.80], ["met5", 2253.00, 720.80], ["met5", 1.00, 748.00], ["met5", 2253.00, 748.00], ["met5", 1.00, 775.20], ["met5", 2253.00, 775.20], ["met5", 1.00, 802.40], ["met5", 2253.00, 802.40], ["met5", 1.00, 829.60], ["met5", 2253.00, 829.60], ["met5", 1.00, 856.80], ["met5", 2253.00, 856.80], ["met5", 1.00, 884.00], ["met5", 2253.00, 884.00], ["met5", 1.00, 911.20], ["met5", 2253.00, 911.20], ["met5", 1.00, 938.40], ["met5", 2253.00, 938.40], ["met5", 1.00, 965.60], ["met5", 2253.00, 965.60], ["met5", 1.00, 992.80], ["met5", 2253.00, 992.80], ["met5", 1.00, 1020.00], ["met5", 2253.00, 1020.00], ["met5", 1.00, 1047.20], ["met5", 2253.00, 1047.20], ["met5", 1.00, 1074.40], ["met5", 2253.00, 1074.40], ["met5", 1.00, 1101.60], ["met5", 2253.00, 1101.60], ["met5", 1.00, 1128.80], ["met5", 2253.00, 1128.80], ["met5", 1.00, 1156.00], ["met5", 2253.00, 1156.00], ["met5", 1.00, 1183.20], ["met5", 2253.00, 1183.20], ["met5", 1.00, 1210.40], ["met5", 2253.00, 1210.40], ["met5", 1.00, 1237.60], ["met5", 2253.00, 1237.60], ["met5", 1.00, 1264.80], ["met5", 2253.00, 1264.80], ["met5", 1.00, 1292.00], ["met5", 2253.00, 1292.00], ["met5", 1.00, 1319.20], ["met5", 2253.00, 1319.20], ["met5", 1.00, 1346.40], ["met5", 2253.00, 1346.40], ["met5", 1.00, 1373.60], ["met5", 2253.00, 1373.60], ["met5", 1.00, 1400.80], ["met5", 2253.00, 1400.80], ["met5", 1.00, 1428.00], ["met5", 2253.00, 1428.00], ["met5", 1.00, 1455.20], ["met5", 2253.00, 1455.20], ["met5", 1.00, 1482.40], ["met5", 2253.00, 1482.40], ["met5", 1.00, 1509.60], ["met5", 2253.00, 1509.60], ["met5", 1.00, 1536.80], ["met5", 2253.00, 1536.80], ["met5", 1.00, 1564.00], ["met5", 2253.00, 1564.00], ["met5", 1.00, 1591.20], ["met5", 2253.00, 1591.20], ["met5", 1.00, 1618.40], ["met5", 2253.00, 1618.40], ["met5", 1.00, 1645.60], ["met5", 2253.00, 1645.60], ["met5", 1.00, 1672.80], ["met5", 2253.00, 1672.80], ["met5", 1.00, 1700.00], ["met5", 2253.00, 1700.00], ["met5", 1.00, 1727.20], ["met5", 2253.00, 1727.20], ["met5", 1.00, 1754.40], ["met5", 2253.00, 1754.40], ["met5", 1.00, 1781.60], ["met5", 2253.00, 1781.60]]
# power sources: end
