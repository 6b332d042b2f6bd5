Release 2.2 ECO patches
=======================

These patches are release 2.2's cut-count change, which that release took into release 2.1's routed top as a
metal-only ECO on its spare cells. From release 2.3 the change is part of ``rtl/``, ``tb/``, ``model/`` and
``tests/``, and both levels are laid out from RTL, so no build or CI step applies these patches any more.

The ECO's build and sign-off run at commit b65d8d7 (tag ``release-2.2``), where ``make eco`` applies the patches to a
copy of the sources, ``flow/cut_count_eco.tcl`` wires the spares and ``signoff/acq_top_eco.toml`` signs the result
off. Those files stay in the tree beside these patches as the record of that ECO.
