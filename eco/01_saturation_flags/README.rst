ECO 1: saturation flags in STATUS
=================================

Release 1.1 adds three sticky flags to ``STATUS`` (bit 17 harmonic, 18
ultraharmonic, 19 broadband). A flag is set when an update of its band's
map clips at 2^32 - 1, so that firmware can tell a clipped half-word from
a bright pixel and raise ``OUTPUT_SHIFT``. ``doc/interface.rst`` specifies
them.

The change is made as an ECO on the routed block of release 1.0 (commit
``e710d92``), so that the 1.0 RTL, constraints, flow and sign-off
configurations stay as they were and ``make`` still rebuilds the 1.0
databases exactly. ``saturation_flags.patch`` holds the whole change to the
RTL, the reference model and the testbench (``patch -p1``):

.. list-table::
   :header-rows: 1

   * - file
     - change
   * - ``rtl/top/upam_map_banks.v``
     - ``rmw_clipped`` keeps the shift's saturation with each energy, and
       ``map_saturated`` pulses for one cycle when a written half-word clips
   * - ``rtl/top/upam_reg_file.v``
     - the sticky flags ``saturated[19:17]``, cleared by writing 1, and their
       bits in the ``STATUS`` read data
   * - ``rtl/top/upam_top.v``
     - ``map_saturated`` from the map banks to the register file
   * - ``model/upam_model.py``
     - the flags in the reference model
   * - ``tb/``, ``design.json``
     - the ``saturation`` run and its description

What make does with it:

* ``make eco-tree`` copies the RTL, bench, model and ``design.json`` to
  ``build/eco/01_saturation_flags/tree``, applies the patch there, and
  writes the copy's design description for sign-off.
* ``make eco-synth`` synthesizes the copy as release 1.0 was synthesized.
* ``make eco-route`` writes the patch of the routed netlist
  (``scripts/eco_cones.py``) and applies it to the routed 1.0 block with
  ``flow/eco_functional.tcl``, through detailed routing.
* ``make eco`` adds extraction, the final views and the GDS in
  ``build/upam_top_eco``.
* ``make eco-bench`` runs every run of the patched bench.

The partitions are not touched. ``signoff/upam_top_eco.toml`` signs the
result off against the block's locked limits, with a ``[frozen]`` table
against the routed 1.0 block. The run record is
``runs/11_eco_saturation_flags.rst``.
