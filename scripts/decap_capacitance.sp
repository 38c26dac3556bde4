* Capacitance of the decap cells between VDD and VSS at 1.2 V, typical corner
.lib cornerMOSlv.lib mos_tt

* DECAP CELLS
* Device sizes as in the kit's CDL of sg13g2_decap_4 and sg13g2_decap_8.
.subckt decap_4 VDD VSS
XMX1 VSS VDD VSS VSS sg13_lv_nmos w=420.00n l=1.000u ng=1
XMX0 VDD VSS VDD VDD sg13_lv_pmos w=1.000u l=1.000u ng=1
.ends
.subckt decap_8 VDD VSS
XMX1 VSS VDD VSS VSS sg13_lv_nmos w=840.00n l=1.000u ng=2
XMX0 VDD VSS VDD VDD sg13_lv_pmos w=2.000u l=1.000u ng=2
.ends

* BIAS
V4 supply_4 0 DC 1.2 AC 1
V8 supply_8 0 DC 1.2 AC 1
X4 supply_4 0 decap_4
X8 supply_8 0 decap_8

.control
ac lin 1 1e6 1e6
let cap_4 = -imag(i(V4)) / (2 * pi * 1e6)
let cap_8 = -imag(i(V8)) / (2 * pi * 1e6)
print cap_4 cap_8
.endc
.end
