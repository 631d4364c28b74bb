# Instance of the metal netlist and the RTL register, as synthesis names it, that it implements
spare_c10r04_dff_0 u_status_counters.record_overflow$_DFFE_PP_
