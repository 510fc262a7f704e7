# Ports, macros, modes, crossings and inserted scan of pna_top, shared by release 1.1 and its ECO

# Scan and test ports, and the clock and reset ports' driver
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["func"]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 40

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "pna_tile"
lef = "build/pna_tile/views/pna_tile.lef"
gds = "build/pna_tile/6_final.gds"
lib = { slow = "build/pna_tile/views/pna_tile_slow.lib", typical = "build/pna_tile/views/pna_tile_typ.lib", fast = "build/pna_tile/views/pna_tile_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/pna_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pna_top/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"

[[crossing]]
scheme = "other"
from = ["rst_fab_n"]
to = ["u_ahb.reset_error[*]_reg"]
modes = ["func"]
reason = "the slave's ERROR to transfers before its state machine leaves reset, cleared by the port itself. The constraints bound this release to 7.352 ns like the other reset paths. At the edge that releases it the master drives IDLE, as AHB-Lite requires during reset, so the register's input equals its reset value there"

[[crossing]]
scheme = "reset"
from = ["rst_smp_n", "rst_fab_n"]
modes = ["func"]
reason = "asynchronous resets, released through a reset synchronizer in each domain"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from clk_smp to clk_fab registers, transparent while the clock is low"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.u_crossing.request_reg", "u_ahb.u_crossing.acknowledge_reg"]
reason = "request and acknowledge of the AHB word handshake between clk_fab and clk_smp, each through a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.u_crossing.held_word[*]_reg"]
to = ["u_ahb.u_crossing.destination_word[*]_reg"]
reason = "the request word is held while request is high; the destination captures it through a clock gate enabled from the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.u_crossing.source_response[*]_reg"]
to = ["u_ahb.hrdata[*]_reg", "u_ahb.slave_ready_reg", "u_ahb.slave_error_reg", "u_ahb.state[*]_reg"]
reason = "the response word is held until acknowledge falls; the AHB slave reads it only once the synchronised acknowledge has arrived"

[[allow]]
what = "unread_input"
names = ["ahb_hburst[0]", "ahb_hburst[1]", "ahb_hburst[2]", "ahb_hmastlock", "ahb_hprot[0]", "ahb_hprot[1]", "ahb_hprot[2]", "ahb_hprot[3]", "ahb_htrans[0]"]
reason = "AHB-Lite burst, protection and lock signals and the low bit of htrans: the register slave serves every transfer as a single word, SEQ as NONSEQ, and grants no locked or protected access, so it reads none of them"
