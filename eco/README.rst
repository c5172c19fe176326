Functional ECO
==============

Release 1.2 changes the queue's ready logic in both levels as a functional
ECO of the released layouts. The sources in ``rtl/`` and ``tb/`` stay as
release 1.1 left them, so the flow rebuilds each level's released ECO
layout from committed files alone, bit for bit (``make layout-digest``
gives release 1.1's digests). The change stands here as patches:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``queue_first_read.patch``
     - The RTL change in ``hyp_queue`` and the strict burst probe of the
       testbench, as a unified diff of ``rtl/`` and ``tb/``
   * - ``maputo_cta.tcl``, ``maputo_cta_x2.tcl``
     - The gate patch of each level's released ECO layout: cells added and
       pins rewired, each with its reason

``make eco-source`` copies ``rtl/`` and ``tb/`` to ``build/eco_source/``,
applies every ``*.patch`` of this folder in name order with no fuzz, and
writes a design file for each level there
(``build/eco_source/designs/LEVEL.json``), which sign-off's configuration of
the level names. A patch that does not apply exactly stops the build.

Flow
----

``make functional-eco`` runs, for the level that ``LEVEL`` names:

1. the released flow and ECO, unchanged;
2. synthesis of the patched RTL with the released settings, which sign-off
   takes as ``files.synth`` and the final equivalence check as its
   reference;
3. the gate patch on the released ECO database (``flow/functional_eco.tcl``):
   new cells are put at the cell that they join and legalized into the
   nearest free sites with every other cell locked, the script stops if any
   start cell moved, changed or was removed, the wires of every net whose
   pins changed are removed, and the router routes them again
   incrementally, with fillers put back afterwards;
4. sign-off's slack, electrical and clock checks on the patched layout, for
   its parasitics;
5. the release's timing ECO (``flow/eco.tcl``, same targets) on those
   parasitics, which only adds or resizes cells and lets only those move;
   sign-off's frozen check then holds every start cell in place.

The result is laid out as a flow folder in
``build/LEVEL/functional_eco/`` (``build/flow/functional_eco/`` for
``maputo_cta``), which sign-off, the views, the pictures and the timing
tables take.

Deriving the gate patch
-----------------------

``make functional-eco-difference`` compares the released ECO layout with
the synthesis of the patched RTL, register by register, with sign-off's
equivalence check. It fails by design and names the registers whose next
state differs. For both levels that is one register,
``u_hyp_queue.dsp_pose_ready`` (``u_cta.u_hyp_queue.dsp_pose_ready`` in
``maputo_cta_x2``), and the patched RTL gives its next state as

   ready_next = ready_next(release 1.1) and not (pose_take and head_read_free)

where ``pose_take`` is ``dsp_pose_valid and dsp_pose_ready`` and
``head_read_free`` is "no head pose in the next cycle and no head read in
this one". The released netlist already holds every term: ``pose_take``
with the port reset as the ``in_valid`` register's next state, which is
exact here because the port reset also clears the ready register, and
``head_read_free`` (or its complement) as one gate of the existing ready
logic. Each gate patch adds two cells between those nets and the ready
register's D pin and leaves the released next state's gate in place:

.. list-table::
   :header-rows: 1

   * - Level
     - Cells added
     - Existing nets used
   * - ``maputo_cta``
     - ``INVx1`` (take inverted), ``OA21x2`` (released next state and
       either no take or a busy head)
     - ``in_valid`` D, ``_081598_`` (OR2, head busy), ready D
   * - ``maputo_cta_x2``
     - ``NAND2x1`` (take and free head), ``AND2x2`` (released next state
       and its complement)
     - ``in_valid`` D, ``_106992_`` (OA211, head free), ready D

No register is added, so the scan chains and the clock tree keep their
cells. ``make equivalence-final`` then proves the final netlist of each
level equal to the patched RTL.
