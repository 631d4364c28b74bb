===========================================
Release 1.5: FAULT_INFO overflow in metal
===========================================

Release 1.5 added bit 30 of FAULT_INFO, overflow, which is set when a beat
with copy_error not 0 leaves while the fault record is already valid
(interface specification, section 5), in metal alone on release 1.4's final
layout. From release 1.6 the change stands in ``rtl/`` and ``tb/``, and the
layout is built from the RTL, so make no longer applies these files. They
run as described below at commit fed1cac, whose makefile builds release 1.5
with ``make finish`` and judges it with ``make signoff``. The stages that
they ran on (``flow/change*.tcl``, ``flow/spares.tcl`` on release 1.3's
database and ``flow/metal_eco.tcl``) and ``signoff/lebrija_mcr_metal.toml``
stay in the tree in the same way. The mutants of the overflow logic moved to
``tests/mutants`` and run on the repository's RTL (``make hand-mutants``).

Files
=====

The folder holds the change as make applied it at commit fed1cac.

========================= ==================================================================
File                      Content
========================= ==================================================================
``rtl.patch``             The overflow register in ``status_counters`` and bit 30 of
                          FAULT_INFO
``tb.patch``              The reference model's overflow bit and the bench cases of every
                          outcome of the record
``fault_overflow.edits``  Edit list of the metal stage (``flow/metal_eco.tcl``)
``fault_overflow.names``  The spare flop that holds the new register, and the register's
                          name in the RTL's synthesis, for the equivalence check
========================= ==================================================================

Build
=====

At that commit, ``make eco-source`` copies ``rtl/``, ``tb/``, ``models/``, the test benches of
``tests/`` and ``design.json`` to ``build/lebrija_mcr/eco/src`` and applies both
patches there with ``patch -p1``. ``build/lebrija_mcr/eco/design.json`` names
the copies from the repository's root, for sign-off. ``make eco-synth``
synthesizes the patched RTL, which is the reference of the equivalence check
and ``files.synth`` of ``signoff/lebrija_mcr_metal.toml``.

``make metal`` runs the edit list on release 1.4's final database, which
make builds first. ``make equiv-metal`` proves the metal netlist equal to the
patched RTL, and ``make signoff`` judges the result.

Edit list
=========

The edit list takes every cell from island ``spare_c10r04``, within 15 um of
the record, the capture and clear registers and the read-data logic of bit
30. It builds, in order:

* the overflow flop (the island's DFFHQNx1) on core_clk leaf
  ``clknet_leaf_58__025223_``, which is behind no clock gate, since the
  record's own gate is closed while valid is set;
* its next state, not clear and (overflow or capture while valid), from an
  OA21 and a NOR2 on the inverted capture, valid and overflow and the record's
  clear term;
* its scan multiplexer, an AO32 and an inverter on the scan enable, which
  passes the chain from ``u_egress.fault_handle[15]`` to
  ``u_egress.fault_vaddr[46]`` through the flop;
* read-data bit 30, an OAI21 that takes the place of an inverter and adds
  overflow when FAULT_INFO is selected.

A line ``scan MUX PIN FLOP`` names the scan multiplexer for the chain trace
and changes nothing. The stage writes the touched nets, the spares in use
and the scan multiplexers to ``reports/8_metal.nets``, ``.spares`` and
``.scan``.
