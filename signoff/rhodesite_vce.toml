include = "signoff/rhodesite_vce.limits.toml"
design = "design.json"
patience = 3

[vars]
flow = "build/flow/results/ihp-sg13g2/rhodesite_vce/base_eco"
layout = "6_final"

[files]
synth = "$flow/1_2_yosys.v"
odb = "$flow/$layout.odb"
gds = "$flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement, and scan_out is driven from them through an AND with scan_mode"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches hold scan data for half a cycle where a chain passes from one clock tree to another"

[[crossing]]
scheme = "synchroniser"
from = ["sample_gray"]
to = ["u_sequencer.u_frame_detect.u_sample_sync.stage1"]
reason = "Gray-coded sample count from the converter side into the core"

[[crossing]]
scheme = "synchroniser"
from = ["dac_mute"]
to = ["u_conv_if.u_mute_sync.stage"]
reason = "DAC mute level from the core into the converter side"

[[crossing]]
scheme = "synchroniser"
from = ["offset_toggle"]
to = ["u_conv_if.u_toggle_sync.stage"]
reason = "toggle that announces a new drive offset to the converter side"

[[crossing]]
scheme = "qualified"
from = ["drive_offset"]
to = ["u_conv_if.offset"]
reason = "drive offset, held while the engine runs and loaded on the synchronized toggle or while the synchronized mute is set"

[[crossing]]
scheme = "synchroniser"
from = ["u_host_if.u_input_fifo.*"]
to = ["u_host_if.u_input_fifo.u_write_pointer_sync.stage1", "u_host_if.u_input_fifo.u_read_pointer_sync.stage1"]
reason = "Gray pointers of the host-to-core FIFO"

[[crossing]]
scheme = "qualified"
from = ["u_host_if.u_input_fifo.memory"]
reason = "host-to-core FIFO words, read only once the synchronized write pointer shows them"

[[crossing]]
scheme = "synchroniser"
from = ["u_host_if.u_output_fifo.*"]
to = ["u_host_if.u_output_fifo.u_write_pointer_sync.stage1", "u_host_if.u_output_fifo.u_read_pointer_sync.stage1"]
reason = "Gray pointers of the core-to-host FIFO"

[[crossing]]
scheme = "qualified"
from = ["u_host_if.u_output_fifo.memory"]
reason = "core-to-host FIFO words, read only once the synchronized write pointer shows them"

[[crossing]]
scheme = "synchroniser"
from = ["abort_req"]
to = ["u_sequencer.u_abort_monitor.u_abort_sync.stage"]
reason = "abort request from outside, asynchronous to every clock"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n"]
reason = "core reset pin, released by the core reset synchronizer and taken as data by a synchronizer in the converter and host domains"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["conv_rst_n"]
reason = "converter reset pin, released by the converter reset synchronizer and taken as data by a synchronizer in the core domain"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["host_rst_n"]
reason = "host reset pin, released by the host reset synchronizer and taken as data by a synchronizer in the core domain"

# The chip's TopMetal2 straps cross the block every 150 um, VSS 75 um above VDD, and feed each
# TopMetal1 strap of their net where they cross it. The points follow the floorplan's core origin
# and strap pitch, and stop short of the east and north edges so that a slightly smaller core keeps them.
[power]
sources.VDD = [
  ["TopMetal1", 66.78, 86.34], ["TopMetal1", 142.38, 86.34], ["TopMetal1", 217.98, 86.34], ["TopMetal1", 293.58, 86.34],
  ["TopMetal1", 369.18, 86.34], ["TopMetal1", 444.78, 86.34], ["TopMetal1", 520.38, 86.34], ["TopMetal1", 595.98, 86.34],
  ["TopMetal1", 671.58, 86.34], ["TopMetal1", 747.18, 86.34], ["TopMetal1", 822.78, 86.34], ["TopMetal1", 898.38, 86.34],
  ["TopMetal1", 973.98, 86.34], ["TopMetal1", 1049.58, 86.34], ["TopMetal1", 1125.18, 86.34], ["TopMetal1", 1200.78, 86.34],
  ["TopMetal1", 1276.38, 86.34], ["TopMetal1", 1351.98, 86.34], ["TopMetal1", 1427.58, 86.34], ["TopMetal1", 1503.18, 86.34],
  ["TopMetal1", 1578.78, 86.34], ["TopMetal1", 1654.38, 86.34], ["TopMetal1", 1729.98, 86.34], ["TopMetal1", 1805.58, 86.34],
  ["TopMetal1", 1881.18, 86.34], ["TopMetal1", 1956.78, 86.34], ["TopMetal1", 2032.38, 86.34], ["TopMetal1", 66.78, 236.34],
  ["TopMetal1", 142.38, 236.34], ["TopMetal1", 217.98, 236.34], ["TopMetal1", 293.58, 236.34], ["TopMetal1", 369.18, 236.34],
  ["TopMetal1", 444.78, 236.34], ["TopMetal1", 520.38, 236.34], ["TopMetal1", 595.98, 236.34], ["TopMetal1", 671.58, 236.34],
  ["TopMetal1", 747.18, 236.34], ["TopMetal1", 822.78, 236.34], ["TopMetal1", 898.38, 236.34], ["TopMetal1", 973.98, 236.34],
  ["TopMetal1", 1049.58, 236.34], ["TopMetal1", 1125.18, 236.34], ["TopMetal1", 1200.78, 236.34], ["TopMetal1", 1276.38, 236.34],
  ["TopMetal1", 1351.98, 236.34], ["TopMetal1", 1427.58, 236.34], ["TopMetal1", 1503.18, 236.34], ["TopMetal1", 1578.78, 236.34],
  ["TopMetal1", 1654.38, 236.34], ["TopMetal1", 1729.98, 236.34], ["TopMetal1", 1805.58, 236.34], ["TopMetal1", 1881.18, 236.34],
  ["TopMetal1", 1956.78, 236.34], ["TopMetal1", 2032.38, 236.34], ["TopMetal1", 66.78, 386.34], ["TopMetal1", 142.38, 386.34],
  ["TopMetal1", 217.98, 386.34], ["TopMetal1", 293.58, 386.34], ["TopMetal1", 369.18, 386.34], ["TopMetal1", 444.78, 386.34],
  ["TopMetal1", 520.38, 386.34], ["TopMetal1", 595.98, 386.34], ["TopMetal1", 671.58, 386.34], ["TopMetal1", 747.18, 386.34],
  ["TopMetal1", 822.78, 386.34], ["TopMetal1", 898.38, 386.34], ["TopMetal1", 973.98, 386.34], ["TopMetal1", 1049.58, 386.34],
  ["TopMetal1", 1125.18, 386.34], ["TopMetal1", 1200.78, 386.34], ["TopMetal1", 1276.38, 386.34], ["TopMetal1", 1351.98, 386.34],
  ["TopMetal1", 1427.58, 386.34], ["TopMetal1", 1503.18, 386.34], ["TopMetal1", 1578.78, 386.34], ["TopMetal1", 1654.38, 386.34],
  ["TopMetal1", 1729.98, 386.34], ["TopMetal1", 1805.58, 386.34], ["TopMetal1", 1881.18, 386.34], ["TopMetal1", 1956.78, 386.34],
  ["TopMetal1", 2032.38, 386.34], ["TopMetal1", 66.78, 536.34], ["TopMetal1", 142.38, 536.34], ["TopMetal1", 217.98, 536.34],
  ["TopMetal1", 293.58, 536.34], ["TopMetal1", 369.18, 536.34], ["TopMetal1", 444.78, 536.34], ["TopMetal1", 520.38, 536.34],
  ["TopMetal1", 595.98, 536.34], ["TopMetal1", 671.58, 536.34], ["TopMetal1", 747.18, 536.34], ["TopMetal1", 822.78, 536.34],
  ["TopMetal1", 898.38, 536.34], ["TopMetal1", 973.98, 536.34], ["TopMetal1", 1049.58, 536.34], ["TopMetal1", 1125.18, 536.34],
  ["TopMetal1", 1200.78, 536.34], ["TopMetal1", 1276.38, 536.34], ["TopMetal1", 1351.98, 536.34], ["TopMetal1", 1427.58, 536.34],
  ["TopMetal1", 1503.18, 536.34], ["TopMetal1", 1578.78, 536.34], ["TopMetal1", 1654.38, 536.34], ["TopMetal1", 1729.98, 536.34],
  ["TopMetal1", 1805.58, 536.34], ["TopMetal1", 1881.18, 536.34], ["TopMetal1", 1956.78, 536.34], ["TopMetal1", 2032.38, 536.34],
  ["TopMetal1", 66.78, 686.34], ["TopMetal1", 142.38, 686.34], ["TopMetal1", 217.98, 686.34], ["TopMetal1", 293.58, 686.34],
  ["TopMetal1", 369.18, 686.34], ["TopMetal1", 444.78, 686.34], ["TopMetal1", 520.38, 686.34], ["TopMetal1", 595.98, 686.34],
  ["TopMetal1", 671.58, 686.34], ["TopMetal1", 747.18, 686.34], ["TopMetal1", 822.78, 686.34], ["TopMetal1", 898.38, 686.34],
  ["TopMetal1", 973.98, 686.34], ["TopMetal1", 1049.58, 686.34], ["TopMetal1", 1125.18, 686.34], ["TopMetal1", 1200.78, 686.34],
  ["TopMetal1", 1276.38, 686.34], ["TopMetal1", 1351.98, 686.34], ["TopMetal1", 1427.58, 686.34], ["TopMetal1", 1503.18, 686.34],
  ["TopMetal1", 1578.78, 686.34], ["TopMetal1", 1654.38, 686.34], ["TopMetal1", 1729.98, 686.34], ["TopMetal1", 1805.58, 686.34],
  ["TopMetal1", 1881.18, 686.34], ["TopMetal1", 1956.78, 686.34], ["TopMetal1", 2032.38, 686.34], ["TopMetal1", 66.78, 836.34],
  ["TopMetal1", 142.38, 836.34], ["TopMetal1", 217.98, 836.34], ["TopMetal1", 293.58, 836.34], ["TopMetal1", 369.18, 836.34],
  ["TopMetal1", 444.78, 836.34], ["TopMetal1", 520.38, 836.34], ["TopMetal1", 595.98, 836.34], ["TopMetal1", 671.58, 836.34],
  ["TopMetal1", 747.18, 836.34], ["TopMetal1", 822.78, 836.34], ["TopMetal1", 898.38, 836.34], ["TopMetal1", 973.98, 836.34],
  ["TopMetal1", 1049.58, 836.34], ["TopMetal1", 1125.18, 836.34], ["TopMetal1", 1200.78, 836.34], ["TopMetal1", 1276.38, 836.34],
  ["TopMetal1", 1351.98, 836.34], ["TopMetal1", 1427.58, 836.34], ["TopMetal1", 1503.18, 836.34], ["TopMetal1", 1578.78, 836.34],
  ["TopMetal1", 1654.38, 836.34], ["TopMetal1", 1729.98, 836.34], ["TopMetal1", 1805.58, 836.34], ["TopMetal1", 1881.18, 836.34],
  ["TopMetal1", 1956.78, 836.34], ["TopMetal1", 2032.38, 836.34], ["TopMetal1", 66.78, 986.34], ["TopMetal1", 142.38, 986.34],
  ["TopMetal1", 217.98, 986.34], ["TopMetal1", 293.58, 986.34], ["TopMetal1", 369.18, 986.34], ["TopMetal1", 444.78, 986.34],
  ["TopMetal1", 520.38, 986.34], ["TopMetal1", 595.98, 986.34], ["TopMetal1", 671.58, 986.34], ["TopMetal1", 747.18, 986.34],
  ["TopMetal1", 822.78, 986.34], ["TopMetal1", 898.38, 986.34], ["TopMetal1", 973.98, 986.34], ["TopMetal1", 1049.58, 986.34],
  ["TopMetal1", 1125.18, 986.34], ["TopMetal1", 1200.78, 986.34], ["TopMetal1", 1276.38, 986.34], ["TopMetal1", 1351.98, 986.34],
  ["TopMetal1", 1427.58, 986.34], ["TopMetal1", 1503.18, 986.34], ["TopMetal1", 1578.78, 986.34], ["TopMetal1", 1654.38, 986.34],
  ["TopMetal1", 1729.98, 986.34], ["TopMetal1", 1805.58, 986.34], ["TopMetal1", 1881.18, 986.34], ["TopMetal1", 1956.78, 986.34],
  ["TopMetal1", 2032.38, 986.34], ["TopMetal1", 66.78, 1136.34], ["TopMetal1", 142.38, 1136.34], ["TopMetal1", 217.98, 1136.34],
  ["TopMetal1", 293.58, 1136.34], ["TopMetal1", 369.18, 1136.34], ["TopMetal1", 444.78, 1136.34], ["TopMetal1", 520.38, 1136.34],
  ["TopMetal1", 595.98, 1136.34], ["TopMetal1", 671.58, 1136.34], ["TopMetal1", 747.18, 1136.34], ["TopMetal1", 822.78, 1136.34],
  ["TopMetal1", 898.38, 1136.34], ["TopMetal1", 973.98, 1136.34], ["TopMetal1", 1049.58, 1136.34], ["TopMetal1", 1125.18, 1136.34],
  ["TopMetal1", 1200.78, 1136.34], ["TopMetal1", 1276.38, 1136.34], ["TopMetal1", 1351.98, 1136.34], ["TopMetal1", 1427.58, 1136.34],
  ["TopMetal1", 1503.18, 1136.34], ["TopMetal1", 1578.78, 1136.34], ["TopMetal1", 1654.38, 1136.34], ["TopMetal1", 1729.98, 1136.34],
  ["TopMetal1", 1805.58, 1136.34], ["TopMetal1", 1881.18, 1136.34], ["TopMetal1", 1956.78, 1136.34], ["TopMetal1", 2032.38, 1136.34],
  ["TopMetal1", 66.78, 1286.34], ["TopMetal1", 142.38, 1286.34], ["TopMetal1", 217.98, 1286.34], ["TopMetal1", 293.58, 1286.34],
  ["TopMetal1", 369.18, 1286.34], ["TopMetal1", 444.78, 1286.34], ["TopMetal1", 520.38, 1286.34], ["TopMetal1", 595.98, 1286.34],
  ["TopMetal1", 671.58, 1286.34], ["TopMetal1", 747.18, 1286.34], ["TopMetal1", 822.78, 1286.34], ["TopMetal1", 898.38, 1286.34],
  ["TopMetal1", 973.98, 1286.34], ["TopMetal1", 1049.58, 1286.34], ["TopMetal1", 1125.18, 1286.34], ["TopMetal1", 1200.78, 1286.34],
  ["TopMetal1", 1276.38, 1286.34], ["TopMetal1", 1351.98, 1286.34], ["TopMetal1", 1427.58, 1286.34], ["TopMetal1", 1503.18, 1286.34],
  ["TopMetal1", 1578.78, 1286.34], ["TopMetal1", 1654.38, 1286.34], ["TopMetal1", 1729.98, 1286.34], ["TopMetal1", 1805.58, 1286.34],
  ["TopMetal1", 1881.18, 1286.34], ["TopMetal1", 1956.78, 1286.34], ["TopMetal1", 2032.38, 1286.34], ["TopMetal1", 66.78, 1436.34],
  ["TopMetal1", 142.38, 1436.34], ["TopMetal1", 217.98, 1436.34], ["TopMetal1", 293.58, 1436.34], ["TopMetal1", 369.18, 1436.34],
  ["TopMetal1", 444.78, 1436.34], ["TopMetal1", 520.38, 1436.34], ["TopMetal1", 595.98, 1436.34], ["TopMetal1", 671.58, 1436.34],
  ["TopMetal1", 747.18, 1436.34], ["TopMetal1", 822.78, 1436.34], ["TopMetal1", 898.38, 1436.34], ["TopMetal1", 973.98, 1436.34],
  ["TopMetal1", 1049.58, 1436.34], ["TopMetal1", 1125.18, 1436.34], ["TopMetal1", 1200.78, 1436.34], ["TopMetal1", 1276.38, 1436.34],
  ["TopMetal1", 1351.98, 1436.34], ["TopMetal1", 1427.58, 1436.34], ["TopMetal1", 1503.18, 1436.34], ["TopMetal1", 1578.78, 1436.34],
  ["TopMetal1", 1654.38, 1436.34], ["TopMetal1", 1729.98, 1436.34], ["TopMetal1", 1805.58, 1436.34], ["TopMetal1", 1881.18, 1436.34],
  ["TopMetal1", 1956.78, 1436.34], ["TopMetal1", 2032.38, 1436.34],
]
sources.VSS = [
  ["TopMetal1", 28.98, 161.34], ["TopMetal1", 104.58, 161.34], ["TopMetal1", 180.18, 161.34], ["TopMetal1", 255.78, 161.34],
  ["TopMetal1", 331.38, 161.34], ["TopMetal1", 406.98, 161.34], ["TopMetal1", 482.58, 161.34], ["TopMetal1", 558.18, 161.34],
  ["TopMetal1", 633.78, 161.34], ["TopMetal1", 709.38, 161.34], ["TopMetal1", 784.98, 161.34], ["TopMetal1", 860.58, 161.34],
  ["TopMetal1", 936.18, 161.34], ["TopMetal1", 1011.78, 161.34], ["TopMetal1", 1087.38, 161.34], ["TopMetal1", 1162.98, 161.34],
  ["TopMetal1", 1238.58, 161.34], ["TopMetal1", 1314.18, 161.34], ["TopMetal1", 1389.78, 161.34], ["TopMetal1", 1465.38, 161.34],
  ["TopMetal1", 1540.98, 161.34], ["TopMetal1", 1616.58, 161.34], ["TopMetal1", 1692.18, 161.34], ["TopMetal1", 1767.78, 161.34],
  ["TopMetal1", 1843.38, 161.34], ["TopMetal1", 1918.98, 161.34], ["TopMetal1", 1994.58, 161.34], ["TopMetal1", 28.98, 311.34],
  ["TopMetal1", 104.58, 311.34], ["TopMetal1", 180.18, 311.34], ["TopMetal1", 255.78, 311.34], ["TopMetal1", 331.38, 311.34],
  ["TopMetal1", 406.98, 311.34], ["TopMetal1", 482.58, 311.34], ["TopMetal1", 558.18, 311.34], ["TopMetal1", 633.78, 311.34],
  ["TopMetal1", 709.38, 311.34], ["TopMetal1", 784.98, 311.34], ["TopMetal1", 860.58, 311.34], ["TopMetal1", 936.18, 311.34],
  ["TopMetal1", 1011.78, 311.34], ["TopMetal1", 1087.38, 311.34], ["TopMetal1", 1162.98, 311.34], ["TopMetal1", 1238.58, 311.34],
  ["TopMetal1", 1314.18, 311.34], ["TopMetal1", 1389.78, 311.34], ["TopMetal1", 1465.38, 311.34], ["TopMetal1", 1540.98, 311.34],
  ["TopMetal1", 1616.58, 311.34], ["TopMetal1", 1692.18, 311.34], ["TopMetal1", 1767.78, 311.34], ["TopMetal1", 1843.38, 311.34],
  ["TopMetal1", 1918.98, 311.34], ["TopMetal1", 1994.58, 311.34], ["TopMetal1", 28.98, 461.34], ["TopMetal1", 104.58, 461.34],
  ["TopMetal1", 180.18, 461.34], ["TopMetal1", 255.78, 461.34], ["TopMetal1", 331.38, 461.34], ["TopMetal1", 406.98, 461.34],
  ["TopMetal1", 482.58, 461.34], ["TopMetal1", 558.18, 461.34], ["TopMetal1", 633.78, 461.34], ["TopMetal1", 709.38, 461.34],
  ["TopMetal1", 784.98, 461.34], ["TopMetal1", 860.58, 461.34], ["TopMetal1", 936.18, 461.34], ["TopMetal1", 1011.78, 461.34],
  ["TopMetal1", 1087.38, 461.34], ["TopMetal1", 1162.98, 461.34], ["TopMetal1", 1238.58, 461.34], ["TopMetal1", 1314.18, 461.34],
  ["TopMetal1", 1389.78, 461.34], ["TopMetal1", 1465.38, 461.34], ["TopMetal1", 1540.98, 461.34], ["TopMetal1", 1616.58, 461.34],
  ["TopMetal1", 1692.18, 461.34], ["TopMetal1", 1767.78, 461.34], ["TopMetal1", 1843.38, 461.34], ["TopMetal1", 1918.98, 461.34],
  ["TopMetal1", 1994.58, 461.34], ["TopMetal1", 28.98, 611.34], ["TopMetal1", 104.58, 611.34], ["TopMetal1", 180.18, 611.34],
  ["TopMetal1", 255.78, 611.34], ["TopMetal1", 331.38, 611.34], ["TopMetal1", 406.98, 611.34], ["TopMetal1", 482.58, 611.34],
  ["TopMetal1", 558.18, 611.34], ["TopMetal1", 633.78, 611.34], ["TopMetal1", 709.38, 611.34], ["TopMetal1", 784.98, 611.34],
  ["TopMetal1", 860.58, 611.34], ["TopMetal1", 936.18, 611.34], ["TopMetal1", 1011.78, 611.34], ["TopMetal1", 1087.38, 611.34],
  ["TopMetal1", 1162.98, 611.34], ["TopMetal1", 1238.58, 611.34], ["TopMetal1", 1314.18, 611.34], ["TopMetal1", 1389.78, 611.34],
  ["TopMetal1", 1465.38, 611.34], ["TopMetal1", 1540.98, 611.34], ["TopMetal1", 1616.58, 611.34], ["TopMetal1", 1692.18, 611.34],
  ["TopMetal1", 1767.78, 611.34], ["TopMetal1", 1843.38, 611.34], ["TopMetal1", 1918.98, 611.34], ["TopMetal1", 1994.58, 611.34],
  ["TopMetal1", 28.98, 761.34], ["TopMetal1", 104.58, 761.34], ["TopMetal1", 180.18, 761.34], ["TopMetal1", 255.78, 761.34],
  ["TopMetal1", 331.38, 761.34], ["TopMetal1", 406.98, 761.34], ["TopMetal1", 482.58, 761.34], ["TopMetal1", 558.18, 761.34],
  ["TopMetal1", 633.78, 761.34], ["TopMetal1", 709.38, 761.34], ["TopMetal1", 784.98, 761.34], ["TopMetal1", 860.58, 761.34],
  ["TopMetal1", 936.18, 761.34], ["TopMetal1", 1011.78, 761.34], ["TopMetal1", 1087.38, 761.34], ["TopMetal1", 1162.98, 761.34],
  ["TopMetal1", 1238.58, 761.34], ["TopMetal1", 1314.18, 761.34], ["TopMetal1", 1389.78, 761.34], ["TopMetal1", 1465.38, 761.34],
  ["TopMetal1", 1540.98, 761.34], ["TopMetal1", 1616.58, 761.34], ["TopMetal1", 1692.18, 761.34], ["TopMetal1", 1767.78, 761.34],
  ["TopMetal1", 1843.38, 761.34], ["TopMetal1", 1918.98, 761.34], ["TopMetal1", 1994.58, 761.34], ["TopMetal1", 28.98, 911.34],
  ["TopMetal1", 104.58, 911.34], ["TopMetal1", 180.18, 911.34], ["TopMetal1", 255.78, 911.34], ["TopMetal1", 331.38, 911.34],
  ["TopMetal1", 406.98, 911.34], ["TopMetal1", 482.58, 911.34], ["TopMetal1", 558.18, 911.34], ["TopMetal1", 633.78, 911.34],
  ["TopMetal1", 709.38, 911.34], ["TopMetal1", 784.98, 911.34], ["TopMetal1", 860.58, 911.34], ["TopMetal1", 936.18, 911.34],
  ["TopMetal1", 1011.78, 911.34], ["TopMetal1", 1087.38, 911.34], ["TopMetal1", 1162.98, 911.34], ["TopMetal1", 1238.58, 911.34],
  ["TopMetal1", 1314.18, 911.34], ["TopMetal1", 1389.78, 911.34], ["TopMetal1", 1465.38, 911.34], ["TopMetal1", 1540.98, 911.34],
  ["TopMetal1", 1616.58, 911.34], ["TopMetal1", 1692.18, 911.34], ["TopMetal1", 1767.78, 911.34], ["TopMetal1", 1843.38, 911.34],
  ["TopMetal1", 1918.98, 911.34], ["TopMetal1", 1994.58, 911.34], ["TopMetal1", 28.98, 1061.34], ["TopMetal1", 104.58, 1061.34],
  ["TopMetal1", 180.18, 1061.34], ["TopMetal1", 255.78, 1061.34], ["TopMetal1", 331.38, 1061.34], ["TopMetal1", 406.98, 1061.34],
  ["TopMetal1", 482.58, 1061.34], ["TopMetal1", 558.18, 1061.34], ["TopMetal1", 633.78, 1061.34], ["TopMetal1", 709.38, 1061.34],
  ["TopMetal1", 784.98, 1061.34], ["TopMetal1", 860.58, 1061.34], ["TopMetal1", 936.18, 1061.34], ["TopMetal1", 1011.78, 1061.34],
  ["TopMetal1", 1087.38, 1061.34], ["TopMetal1", 1162.98, 1061.34], ["TopMetal1", 1238.58, 1061.34], ["TopMetal1", 1314.18, 1061.34],
  ["TopMetal1", 1389.78, 1061.34], ["TopMetal1", 1465.38, 1061.34], ["TopMetal1", 1540.98, 1061.34], ["TopMetal1", 1616.58, 1061.34],
  ["TopMetal1", 1692.18, 1061.34], ["TopMetal1", 1767.78, 1061.34], ["TopMetal1", 1843.38, 1061.34], ["TopMetal1", 1918.98, 1061.34],
  ["TopMetal1", 1994.58, 1061.34], ["TopMetal1", 28.98, 1211.34], ["TopMetal1", 104.58, 1211.34], ["TopMetal1", 180.18, 1211.34],
  ["TopMetal1", 255.78, 1211.34], ["TopMetal1", 331.38, 1211.34], ["TopMetal1", 406.98, 1211.34], ["TopMetal1", 482.58, 1211.34],
  ["TopMetal1", 558.18, 1211.34], ["TopMetal1", 633.78, 1211.34], ["TopMetal1", 709.38, 1211.34], ["TopMetal1", 784.98, 1211.34],
  ["TopMetal1", 860.58, 1211.34], ["TopMetal1", 936.18, 1211.34], ["TopMetal1", 1011.78, 1211.34], ["TopMetal1", 1087.38, 1211.34],
  ["TopMetal1", 1162.98, 1211.34], ["TopMetal1", 1238.58, 1211.34], ["TopMetal1", 1314.18, 1211.34], ["TopMetal1", 1389.78, 1211.34],
  ["TopMetal1", 1465.38, 1211.34], ["TopMetal1", 1540.98, 1211.34], ["TopMetal1", 1616.58, 1211.34], ["TopMetal1", 1692.18, 1211.34],
  ["TopMetal1", 1767.78, 1211.34], ["TopMetal1", 1843.38, 1211.34], ["TopMetal1", 1918.98, 1211.34], ["TopMetal1", 1994.58, 1211.34],
  ["TopMetal1", 28.98, 1361.34], ["TopMetal1", 104.58, 1361.34], ["TopMetal1", 180.18, 1361.34], ["TopMetal1", 255.78, 1361.34],
  ["TopMetal1", 331.38, 1361.34], ["TopMetal1", 406.98, 1361.34], ["TopMetal1", 482.58, 1361.34], ["TopMetal1", 558.18, 1361.34],
  ["TopMetal1", 633.78, 1361.34], ["TopMetal1", 709.38, 1361.34], ["TopMetal1", 784.98, 1361.34], ["TopMetal1", 860.58, 1361.34],
  ["TopMetal1", 936.18, 1361.34], ["TopMetal1", 1011.78, 1361.34], ["TopMetal1", 1087.38, 1361.34], ["TopMetal1", 1162.98, 1361.34],
  ["TopMetal1", 1238.58, 1361.34], ["TopMetal1", 1314.18, 1361.34], ["TopMetal1", 1389.78, 1361.34], ["TopMetal1", 1465.38, 1361.34],
  ["TopMetal1", 1540.98, 1361.34], ["TopMetal1", 1616.58, 1361.34], ["TopMetal1", 1692.18, 1361.34], ["TopMetal1", 1767.78, 1361.34],
  ["TopMetal1", 1843.38, 1361.34], ["TopMetal1", 1918.98, 1361.34], ["TopMetal1", 1994.58, 1361.34],
]
