# Beguinet-IEC chip with ECO 3, sign-off configuration

include = "signoff/beguinet_eco2.limits.toml"
design = "$eco/design.json"
patience = 3

# Folder of the ECO's build, and of release 1.6's, whose final database it
# starts from
[vars]
eco = "build/eco3"
release = "build/eco2/flow"

[files]
synth = "$eco/synth.v"
def = "$eco/flow/final.def"
gds = "$eco/flow/final.gds"

# Release 1.6's final database is the start. Its ports, pins, outline,
# placement and clock tree stay as they are.
[frozen]
start = "$release/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

# Corners, with the pad ring's and the droop monitor's timing views
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# Memories and the droop monitor
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# Kit views as the layout reads them: the flow platform's technology, cell
# and pad LEFs, so that the pad ring's corners and fillers are known
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"]

# Bond pads over the pad cells, physical only
[[macro]]
name = "bondpad_70x70"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"
gds = "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"
lib = "views/bondpad_70x70.lib"
model = ["views/bondpad_70x70.v"]

[[macro]]
name = "droop_monitor"
lef = "views/droop_monitor.lef"
lib = { slow = "views/droop_monitor_slow.lib", typical = "views/droop_monitor_typ.lib", fast = "views/droop_monitor_fast.lib" }
model = ["views/droop_monitor_model.sv"]

# Modes, all from one SDC that reads SIGNOFF_MODE
[[mode]]
name = "func"
sdc = ["constraints/beguinet.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/beguinet.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/beguinet.sdc"]

# Chip reset in the field
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_spi.shift_q", "u_core.u_spi.edge_q", "u_core.u_spi.req_toggle_q"]
modes = ["func"]
reason = "The SPI shifter, bit counter and request toggle take rst_n directly, because SPI_SCK has no edge between transfers. The host must hold spi_cs_n high while rst_n rises, which keeps the shifter and counter cleared, and SPI_SCK is idle then, so the release of the request toggle meets no clock edge."

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "The chip reset is asserted asynchronously and released through a two-stage reset synchronizer in each domain, one for each MAC."

# Chip reset in the test modes
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "In test mode every reset synchronizer is bypassed and rst_n clears every register directly. The test program must change rst_n only while CORE_CLK is stopped, and the path is bounded to 10 ns."

# MAC FIFO pointers
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_mac*.u_rx_fifo.wr_gray_q", "u_core.u_mac*.u_rx_fifo.rd_gray_q", "u_core.u_mac*.u_tx_fifo.wr_gray_q", "u_core.u_mac*.u_tx_fifo.rd_gray_q"]
reason = "Gray-coded FIFO pointers, one bit into each two-stage synchronizer. Only one bit changes per write or read."

# MAC FIFO words
[[crossing]]
scheme = "qualified"
from = ["u_core.u_mac*.u_rx_fifo.g_row*.word_q", "u_core.u_mac*.u_tx_fifo.g_row*.word_q"]
reason = "FIFO words are written a full pointer synchronization before the read side can select them, and stay unchanged until the read pointer passes them."

# MAC events
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_mac*.u_rx.sfd_q", "u_core.u_mac*.u_tx.sfd_q", "u_core.u_mac*.u_tx.underrun_q"]
reason = "SFD and underrun events are toggles from REF_CLK registers. A frame gives at most one toggle of each in hundreds of REF_CLK cycles, far longer than the synchronizer needs."

# Synthesis merges the top bit of each Gray count with the top bit of its
# binary count, since the two are equal, so that bit leaves from the binary
# register
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_mac*.start_bin_q", "u_core.u_mac*.u_rx_fifo.rd_bin_q", "u_core.u_mac*.u_rx_fifo.wr_bin_q", "u_core.u_mac*.u_tx_fifo.rd_bin_q", "u_core.u_mac*.u_tx_fifo.wr_bin_q"]
reason = "The top bit of a Gray-coded pointer or start count equals the top bit of its binary count, and synthesis keeps one register for both; it still changes at most once per write, read or start, like the other Gray bits."

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_mac*.start_gray_q"]
reason = "Start events are counted in a 3-bit Gray code, so one bit changes per start and the transmitter sees every start even when two arrive close together."

[[crossing]]
scheme = "qualified"
from = ["u_core.u_mac*.start_queue_q"]
reason = "The start time of each frame is written into start_queue_q in the cycle that advances the Gray start count, and the transmitter reads that entry only after the synchronized count shows the start."

# Soft resets and their handshakes
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_regs.ctrl_core_rst_q", "u_core.u_regs.ctrl_mac_rst_q", "u_core.u_mac*.ack_q"]
reason = "CTRL.CORE_RST and CTRL.MAC_RST are levels held by the host for many cycles. The core reset acknowledge is a level returned from REF_CLK."

[[crossing]]
scheme = "reset"
from = ["u_core.u_mac*.ref_up_q", "u_core.u_spi.bank_up_q", "u_core.u_dp_rst_sync.stage2_q"]
reason = "Release flags of a reset domain, reported into another clock through two stages. Each one rises once after its reset and falls only with that reset."

# SPI request and answer
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi.req_toggle_q", "u_core.u_spi.ack_toggle_q"]
reason = "Request and acknowledge toggles of the SPI bridge. A new request toggles only after the answer to the previous one came back."

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi.cmd_addr_q", "u_core.u_spi.cmd_read_q", "u_core.u_spi.wdata_q"]
reason = "Command, address and write data are held in SPI_SCK registers from before the request toggle until the next command edge, and CORE_CLK registers copy them only in the cycle after the synchronized request."

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi.rdata_q", "u_core.u_spi.read_ok_q", "u_core.u_spi.write_ok_q"]
reason = "Read data and status are held in CORE_CLK registers from before the acknowledge toggle, and the shifter loads them only after the synchronized acknowledge."

# Time-stamp unit pins
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_tsu.sync_in_ref_q", "u_core.u_tsu.out_toggle_q"]
reason = "sync_in is sampled on REF_CLK and its level crosses to CORE_CLK. The sync_out trigger is a CORE_CLK toggle, one for each multiple of SYNC_OUT_PERIOD, which crosses to REF_CLK."

# Scan
[[inserted]]
hold = { scan_en = 0 }
stage = "layout"
reason = "Scan flops are swapped in after the floorplan and stitched after global placement. With scan_en low they take their functional inputs, the test clock gates follow their enables, and the scan outputs stay low."

# Scan lockup latches
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "A lockup latch (sg13g2_dllrq_1) sits where a scan chain passes from one clock tree to another, so that shift keeps its hold margin between the trees."

# Output pads against the board load
[[timing.macro_pin]]
name = ["u_pad_rmii*_txd*/u_cell/pad", "u_pad_rmii*_tx_en/u_cell/pad", "u_pad_sync_out/u_cell/pad", "u_pad_spi_miso/u_cell/pad", "u_pad_irq_n/u_cell/pad"]
reason = "Every output pin drives 10 pF on the board, above the 2.1 pF limit of sg13g2_IOPadOut16mA but inside its delay tables, which reach 15 pF."

# Size of the change: no start cell moved, at most 50 cells for the logic
# and repair of the change (fill not counted), and the rerouted nets
# recorded under a name of their own, since a goal can't reuse a figure's
[[goal]]
figure = "cells_moved"
max = 0.0

[[goal]]
figure = "cells_added"
max = 50.0

[[goal]]
figure = "eco_nets_rerouted"
value = "nets_rerouted"

# Power at the workload run, at most 85% of release 1.2's 76.23 mW and 75%
# of its 35.35 mW in the clock network
[[goal]]
figure = "power_mw"
max = 65.0

[[goal]]
figure = "clock_power_mw"
max = 26.5

# Energy for each of the 440 frames of the workload run, recorded
[[goal]]
figure = "energy_per_frame_nj"
value = "workload_energy_nj / 440.0"

# Power
[power]
# Take activity from the testbench run with all four ports cutting through back-to-back frames, the peak workload
workload = "test=workload"
# Run in the field mode, where REF_CLK and SPI_SCK clock their own registers
mode = "func"

# The kit's extra rules are left out, as a release run of a design over
# 10,000 cells does, because on this die they take over an hour
[decks]
extra_rules = false
