* Stack depth cases for the cell list script, written by hand

.SUBCKT inverter A VDD VSS Y
MN0 Y A VSS VSS nmos_lvt w=81n l=20n nfin=3
MP0 Y A VDD VDD pmos_lvt w=81n l=20n nfin=3
.ENDS

.SUBCKT nand3 A B C VDD VSS Y
MN0 Y A n1 VSS nmos_rvt w=81n l=20n nfin=3
MN1 n1 B n2 VSS nmos_rvt w=81n l=20n nfin=3
MN2 VSS C n2 VSS nmos_rvt w=81n l=20n nfin=3
MP0 Y A VDD VDD pmos_rvt w=54n l=20n nfin=2
MP1 VDD B Y VDD pmos_rvt w=54n l=20n nfin=2
MP2 Y C VDD VDD pmos_rvt w=54n l=20n nfin=2
.ENDS

.SUBCKT nor4 A B C D VDD VSS Y
MN0 Y A VSS VSS nmos_rvt w=54n l=20n nfin=2
MN1 Y B VSS VSS nmos_rvt w=54n l=20n nfin=2
MN2 Y C VSS VSS nmos_rvt w=54n l=20n nfin=2
MN3 Y D VSS VSS nmos_rvt w=54n l=20n nfin=2
MP0 p1 A VDD VDD pmos_rvt w=81n l=20n nfin=3
MP1 p2 B p1 VDD pmos_rvt w=81n l=20n nfin=3
MP2 p2 C p3 VDD pmos_rvt w=81n l=20n nfin=3
MP3 Y D p3 VDD pmos_rvt w=81n l=20n nfin=3
.ENDS

* The four-high stack sits in the first stage only, behind an inverter at the output.
.SUBCKT and4 A B C D VDD VSS Y
MN0 x A n1 VSS nmos_slvt w=81n l=20n nfin=3
MN1 n1 B n2 VSS nmos_slvt w=81n l=20n nfin=3
MN2 n2 C n3 VSS nmos_slvt w=81n l=20n nfin=3
MN3 n3 D VSS VSS nmos_slvt w=81n l=20n nfin=3
MP0 x A VDD VDD pmos_slvt w=81n l=20n nfin=3
MP1 x B VDD VDD pmos_slvt w=81n l=20n nfin=3
MP2 x C VDD VDD pmos_slvt w=81n l=20n nfin=3
MP3 x D VDD VDD pmos_slvt w=81n l=20n nfin=3
MN4 Y x VSS VSS nmos_slvt w=81n l=20n nfin=3
MP4 Y x VDD VDD pmos_slvt w=81n l=20n nfin=3
.ENDS

* Two parallel pairs in series, with doubled fingers: depth two both ways.
.SUBCKT aoi22 A1 A2 B1 B2 VDD VSS Y
MN0 Y A1 n1 VSS nmos_lvt w=81n l=20n nfin=3
MN1 n1 A2 VSS VSS nmos_lvt w=81n l=20n nfin=3
MN2 Y B1 n2 VSS nmos_lvt w=81n l=20n nfin=3
MN3 n2 B2 VSS VSS nmos_lvt w=81n l=20n nfin=3
MN4 n2 B2 VSS VSS nmos_lvt w=81n l=20n nfin=3
MP0 p1 A1 VDD VDD pmos_lvt w=81n l=20n nfin=3
MP1 p1 A2 VDD VDD pmos_lvt w=81n l=20n nfin=3
MP2 Y B1 p1 VDD pmos_lvt w=81n l=20n nfin=3
MP3 Y B2 p1 VDD pmos_lvt w=81n l=20n nfin=3
.ENDS
