# Salp-PFB sign-off configuration, ECO revision 3

include = "signoff/salp_pfb.limits.toml"
design = "build/eco3/src/design.json"
patience = 3

# Layout of the revision
[files]
synth = "build/eco3/1_synth.v"
odb = "build/eco3/6_final.odb"
gds = "build/eco3/6_final.gds"

# Changes against the second ECO revision, in metal only
[frozen]
start = "build/eco2/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
layers = ["met4", "met5", "via3", "via4"]
reason = "The revision rewires spare cells of the base on met1 to met3 and adds, moves or resizes no cell, so every cell, filler and clock sink stays where ECO 2 left it. Met4 and met5 carry the grid straps, the macro rings and the signal wires that the change leaves alone. Via3 joins met3 to met4 and via4 met4 to met5, so both are held with the metal they reach: a via3 that appears or goes away means that a met4 wire was touched."

[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 250

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

[[mode]]
name = "scan_capture"
sdc = ["constraints/scan_capture.sdc"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8_antenna.lef"

[[timing.macro_pin]]
name = ["*/u_macro/addr0*", "*/u_macro/addr1*", "*/u_macro/wmask0*"]
reason = "the SRAM view limits address and mask slew to 0.04 ns, the top of its table, which no kit cell can drive; these pins are held to the design's 1.5 ns limit instead"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops before placement and the chains are stitched after it"

[[coverage.exclude]]
module = "pfb_twiddle_rom"
text = ["7'd64:", "7'd65:", "7'd66:", "7'd67:", "7'd68:", "7'd69:", "7'd70:", "7'd71:", "7'd72:", "7'd73:", "7'd74:", "7'd75:", "7'd76:", "7'd77:", "7'd78:", "7'd79:", "7'd80:", "7'd81:", "7'd82:", "7'd83:", "7'd84:", "7'd85:", "7'd86:", "7'd87:", "7'd88:", "7'd89:", "7'd90:", "7'd91:", "7'd92:", "7'd93:", "7'd94:", "7'd95:", "7'd96:", "7'd97:", "7'd98:", "7'd99:", "7'd100:", "7'd101:", "7'd102:", "7'd103:", "7'd104:", "7'd105:", "7'd106:", "7'd107:", "7'd108:", "7'd109:", "7'd110:", "7'd111:", "7'd112:", "7'd113:", "7'd114:", "7'd115:", "7'd116:", "7'd117:", "7'd118:", "7'd119:", "7'd120:", "7'd121:", "7'd122:", "7'd123:", "7'd124:", "7'd125:", "7'd126:", "7'd127:"]
reason = "every instance drives an index below 64: the pre-rotation ties bit 6 to 0, and FFT stage s shifts an element of 5 - s bits left by s + 1, so the table's upper half is never addressed"

# Clock-domain crossings

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.req", "u_regfile.ack"]
reason = "request and acknowledge of the four-phase handshake between pclk and clk_core, each through two flip-flops of pfb_sync"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.req_addr", "u_apb_bridge.req_wdata", "u_apb_bridge.req_write"]
reason = "address, write data and direction are loaded before the request rises and held until the acknowledge returns; the register file uses them only in the cycle of start, which follows from the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regfile.ack_error", "u_regfile.coef0_data", "u_regfile.coef1_data", "u_regfile.coef2_data", "u_regfile.map_data_high", "u_regfile.map_data_low", "u_regfile.read_select", "u_regfile.reg_rdata"]
reason = "read data and the error flag are held from before the acknowledge rises until the next request; the bridge takes them only with done, which follows from the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset_sync.stage1", "u_core_reset_sync.stage2", "u_core_sram_reset_sync.stage1"]
modes = ["func"]
reason = "the core reset is asserted asynchronously and released through two clk_core flip-flops; the SRAM chip-select copy is asserted and released synchronously"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset_sync.stage1", "u_apb_reset_sync.stage2", "u_apb_core_reset_sync.stage1"]
modes = ["func"]
reason = "the APB reset is released through two pclk flip-flops, and its clk_core copy, which blocks new requests in the register file, through two clk_core flip-flops"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.stage2"]
modes = ["func"]
reason = "the synchronized core reset reaches the bridge through two pclk flip-flops, so that a core reset aborts a pending transfer"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "presetn", "u_apb_bridge.req_addr"]
modes = ["scan_capture"]
reason = "in scan capture test_mode bypasses the reset synchronizers, so the tester drives both resets directly and holds them released, and it pulses one clock per capture, so no capture relies on a path between pclk and clk_core registers"

# Register map bits that no register holds

[[allow]]
what = "constant_output"
names = ["apb_prdata[24]", "apb_prdata[25]", "apb_prdata[26]", "apb_prdata[27]", "apb_prdata[28]", "apb_prdata[29]"]
reason = "no register or window word of the interface holds bits 29:24 (COEF words end at bit 23, MAP words use 31, 30 and 15:0, CTRL ends at bit 8 and STATUS at bit 11), so these bits read 0"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]"]
reason = "transfers are word-aligned 32-bit accesses, so the byte address bits are ignored, and no register holds write-data bits 29:24"
