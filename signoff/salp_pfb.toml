# Salp-PFB sign-off configuration

include = "signoff/salp_pfb.limits.toml"
design = "design.json"

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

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
