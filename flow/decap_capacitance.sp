* capacitance of the decap cells at 1.2 V, typical corner
* run from this folder with PDK_ROOT set: PDK=ihp-sg13g2 ngspice -b decap_capacitance.sp
* with the kit's .spiceinit copied beside it; c8 and c4 are in farads
.lib cornerMOSlv.lib mos_tt
.include sg13g2_stdcell.spice

X8 vdd8 0 sg13g2_decap_8
X4 vdd4 0 sg13g2_decap_4
V8 vdd8 0 dc 1.2 ac 1
V4 vdd4 0 dc 1.2 ac 1

.control
ac lin 1 1meg 1meg
let c8 = -imag(i(V8)) / (2 * pi * 1e6)
let c4 = -imag(i(V4)) / (2 * pi * 1e6)
print c8 c4
.endc
.end
