* Capacitance of the kit's decap cells at 1.2 V, typical models
* ============================================================================
* decap_cap.sp
* Small-signal capacitance of sg13g2_decap_4 and sg13g2_decap_8
* ============================================================================
* Run from a folder that holds the kit's .spiceinit, with PDK_ROOT and
* PDK=ihp-sg13g2 set: ngspice -b scripts/decap_cap.sp

.lib cornerMOSlv.lib mos_tt
.include $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/spice/sg13g2_stdcell.spice

V4 supply4 0 DC 1.2 AC 1
X4 supply4 0 sg13g2_decap_4
V8 supply8 0 DC 1.2 AC 1
X8 supply8 0 sg13g2_decap_8

.control
ac lin 1 1e6 1e6
let cap4 = -imag(i(V4)) / (2 * pi * 1e6)
let cap8 = -imag(i(V8)) / (2 * pi * 1e6)
print cap4 cap8
.endc
.end
