* Supply capacitance of the kit's decap cells at 1 MHz, typical models

.lib cornerMOSlv.lib mos_tt
.include sg13g2_stdcell.spice

.param supply=1.2
vfour vdd4 0 dc {supply} ac 1
xfour vdd4 0 sg13g2_decap_4
veight vdd8 0 dc {supply} ac 1
xeight vdd8 0 sg13g2_decap_8
vfill vddf 0 dc {supply} ac 1
xfill vddf 0 sg13g2_fill_8

.control
ac lin 1 1meg 1meg
let cfour = -imag(i(vfour)) / (2 * pi * 1e6)
let ceight = -imag(i(veight)) / (2 * pi * 1e6)
let cfill = -imag(i(vfill)) / (2 * pi * 1e6)
print cfour ceight cfill
.endc
.end
