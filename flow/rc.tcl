# Layer and wire parasitics for the flow's estimates, fitted to the extracted
# layout of run r12 (OpenRCX, the kit's max rules at ss and min rules at ff)
# over its 71,395 routed nets. Units are kohm/um, pF/um and kohm per cut.
# The run record "r12: layer parasitics fitted to extraction" gives the
# method and the error that is left.

# Global-route estimate at ss
# Capacitance fitted on the global routes' own lengths, which put pin access
# on met1, so met1 reads lower than on the detailed routes (182 aF/um).
# Resistance fitted on the detailed routes.
set_layer_rc -corner slow -layer met1 -capacitance 1.636e-04 -resistance 1.684e-03
set_layer_rc -corner slow -layer met2 -capacitance 1.806e-04 -resistance 1.707e-03
set_layer_rc -corner slow -layer met3 -capacitance 2.097e-04 -resistance 2.364e-04
set_layer_rc -corner slow -layer met4 -capacitance 2.164e-04 -resistance 2.350e-04

# Global-route estimate at ff
set_layer_rc -corner fast -layer met1 -capacitance 1.390e-04 -resistance 9.474e-04
set_layer_rc -corner fast -layer met2 -capacitance 1.368e-04 -resistance 9.605e-04
set_layer_rc -corner fast -layer met3 -capacitance 1.739e-04 -resistance 1.293e-04
set_layer_rc -corner fast -layer met4 -capacitance 1.781e-04 -resistance 1.285e-04

# li1 and met5, not fitted
# No signal is routed on them. The platform's values are kept.
foreach corner {slow fast} {
    set_layer_rc -corner $corner -layer li1 -capacitance 1.499e-04 -resistance 7.176e-02
    set_layer_rc -corner $corner -layer met5 -capacitance 1.54087e-04 -resistance 1.781e-05
}

# Cuts
# The resistances that sign-off's extraction sets, one cut per via. The fit
# reads them within 7% at every corner.
foreach corner {slow fast} {
    set_layer_rc -corner $corner -via mcon -resistance 9.3e-03
    set_layer_rc -corner $corner -via via -resistance 4.5e-03
    set_layer_rc -corner $corner -via via2 -resistance 3.41e-03
    set_layer_rc -corner $corner -via via3 -resistance 3.41e-03
    set_layer_rc -corner $corner -via via4 -resistance 0.38e-03
}

# Placement estimate
# Capacitance fitted on the Steiner length of each net. One resistance per
# um cannot follow the layer, so the signal figure is fitted on nets over
# 100 um.
set_wire_rc -corner slow -signal -capacitance 2.12e-04 -resistance 1.65e-03
set_wire_rc -corner fast -signal -capacitance 1.73e-04 -resistance 1.12e-03

# The clock figure is that of the spine nets, which run on met3 and met4 at
# double spacing and set the balance of the taps. Run r13 extracted them at
# about 0.13 fF and 0.28 ohm per um at ss, and 0.11 fF and 0.175 ohm at ff.
# Tap and leaf nets are estimated low with it, by 0.2 to 0.45 ns at the
# sinks at ss, nearly evenly, so the padding sees tap against tap within
# 0.23 ns. The values fitted on run r12's trunks (0.187 fF, 0.63 ohm) made
# the far taps 0.3 ns too late against the near ones, and their padding
# set the skew.
set_wire_rc -corner slow -clock -capacitance 1.30e-04 -resistance 0.28e-03
set_wire_rc -corner fast -clock -capacitance 1.10e-04 -resistance 0.175e-03
