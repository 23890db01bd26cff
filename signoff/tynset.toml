include = "signoff/tynset.limits.toml"
design = "design.json"

# the layout folder under build/; a trial layout is judged with -D layout=NAME
[vars]
layout = "tynset"

[files]
synth = "build/synth/tynset_chip.v"
def = "build/$layout/final.def"
gds = "build/$layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tynset_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tynset_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/tynset_capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/tynset_mbist.sdc"]

# kit views with the pad ring's cells
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]
gds = ["$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds", "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds",
       "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"]
netlist = ["$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_stdcell.cdl", "$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_io.cdl"]

# pad timing views at each core supply
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[timing.macro_pin]]
name = ["u_pad_afe_a_dac_data/pad", "u_pad_afe_a_dac_sync/pad", "u_pad_afe_b_dac_data/pad", "u_pad_afe_b_dac_sync/pad",
        "u_pad_frm_rx_data/pad", "u_pad_ring_dout/pad", "u_pad_alarm_a/pad", "u_pad_alarm_b/pad",
        "u_pad_scan_out_0/pad", "u_pad_scan_out_1/pad"]
reason = "Each output pad drives the 5 pF board load, beyond its own Liberty limits of 2.1 pF and 1.2 ns at the slow corner, while its delay tables reach past 10 pF."

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The scan flops, chains and lockup latches are added in the layout after synthesis, and scan_out is driven by each chain's end only in test mode."

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "Each lockup latch holds the scan data for half a cycle where a chain passes from one clock domain to the next."

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "mbist"]
reason = "The chip reset pin is asserted asynchronously and released through the reset synchronizer of each clock domain."

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "In scan shift and capture test_mode bypasses the reset synchronizers and the tester holds rst_n high."

[[crossing]]
scheme = "other"
from = ["u_core.u_ring.u_shift.command[0]", "u_core.u_ring.u_regs.read_address[5]"]
to = ["scan_out"]
modes = ["capture"]
reason = "Both scan chains end on clk_ring flops, whose values reach scan_out through the test_mode gate; in capture the tester strobes scan_out on the same 40 ns edges that drive all three clock pins, and the mode times the path."

[[crossing]]
scheme = "reset"
from = ["u_core.u_settings_a.settings[49]", "u_core.u_settings_b.settings[49]"]
reason = "A side's soft reset bit joins rst_n ahead of the side's reset synchronizers in both of its clock domains."

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_ring.u_regs.settings_toggle", "u_core.u_ring.u_regs.bist_toggle", "u_core.u_ring.u_regs.read_toggle",
        "u_core.u_snapshot.read_done_toggle", "u_core.u_status_a.alarm", "u_core.u_status_b.alarm",
        "u_core.u_settings_a.settings[48]", "u_core.u_settings_b.settings[48]",
        "u_core.u_queue_a.write_gray", "u_core.u_queue_a.read_gray", "u_core.u_queue_b.write_gray", "u_core.u_queue_b.read_gray",
        "u_core.u_side_a.u_afe_port.sym_toggle", "u_core.u_side_b.u_afe_port.sym_toggle"]
reason = "Request and acknowledge toggles, the alarms, the ACTIVE bits and the decision queues' Gray pointers each pass a two-flop synchronizer."

[[crossing]]
scheme = "qualified"
from = ["u_core.u_ring.u_regs.settings", "u_core.u_ring.u_regs.read_address", "u_core.u_ring.u_regs.read_clear"]
reason = "The ring holds each settings word and read request until the core has taken it on the synchronized toggle."

[[crossing]]
scheme = "qualified"
from = ["u_core.u_snapshot.read_data"]
reason = "The core holds the read data until the ring takes it on the synchronized acknowledge toggle."

[[crossing]]
scheme = "qualified"
from = ["u_core.u_queue_a.entries", "u_core.u_queue_b.entries"]
reason = "A decision queue entry is read only once the synchronized write pointer shows it written, and it is not written again before the read pointer passes it."

[[crossing]]
scheme = "qualified"
from = ["u_core.u_side_a.u_afe_port.sym_r0", "u_core.u_side_a.u_afe_port.sym_r1", "u_core.u_side_a.u_afe_port.sym_x",
        "u_core.u_side_b.u_afe_port.sym_r0", "u_core.u_side_b.u_afe_port.sym_r1", "u_core.u_side_b.u_afe_port.sym_x"]
reason = "The symbol words are held for 28 AFE clocks after the symbol toggle, and the core takes them on the synchronized toggle."

[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# Standard-cell power at the virus draw within the decoupling plan's 60 mV of
# droop in a cycle: 0.060 V x (2.854 nF of decap + 0.363 nF of held logic) x
# 1.2 V / 7.272 ns = 31.85 mW, plus the same run's SRAM (34.25 mW) and pad
# (0.89 mW) power (specification, Decoupling)
[[goal]]
figure = "power_mw"
max = 66.99

[[goal]]
figure = "standard_cell_power_mw"
value = "power_mw - macro_power_mw - pad_power_mw"
