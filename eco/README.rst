=================
ECO descriptions
=================

Each folder ``eco/NAME/`` holds one change to a routed, signed-off level, as
``change.tcl``. ``make eco-band ECO=NAME`` or ``make eco-top ECO=NAME``
applies it to that level's base database (``mk/eco.mk``), and
``make eco-signoff-band ECO=NAME`` or ``make eco-signoff-top ECO=NAME``
judges the result (``signoff/lpm_band_eco.toml``,
``signoff/lpm_top_eco.toml``).

A description is read in a safe Tcl interpreter (``flow/eco/change_reader.tcl``)
that knows only these commands:

======================================= ==========================================
command                                 effect
======================================= ==========================================
``eco_metal_only 1``                    declares the change metal-only; first, once
``eco_disconnect INST PIN``             takes the pin off its net
``eco_connect INST PIN NET``            puts a free pin on the net; a new name makes a net
``eco_size INST MASTER``                new master; refused under ``eco_metal_only 1``
======================================= ==========================================

Any other command, such as a cell creation or a move, stops the read. Plain
Tcl (``set``, ``foreach``) may be used. Instance, pin and net names are those
of the base's final netlist. A change is made on spare cells
(``spare_<cluster>_<kind>_<n>``): disconnect the spare's inputs from their
tie cell, connect them to the wanted nets, connect its output to a new net,
and move the loads onto that net.
