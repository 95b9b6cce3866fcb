ECO 1: configuration unit select
================================

ECO 1 adds the unit select of configuration beats (bits 63:56, select 0x00
taken) to ``rebinner3`` as a metal-only change on the routed layout of
release 1.4. The working build's final DEF of release 1.4, which the ECO
starts from, has sha256 ``4d19e9cd94f3e91b1d63807222ce567a010f6dc0e6d3c5868e8e7696d4f62e4e``.
The build of commit 06d599f from a clean clone for run ``release_1_4`` gave
the same checksum. Every run here used 8 threads.

Patch and bench
---------------

``eco/eco1/`` holds three patches, applied in name order to a copy of
``rtl/``, ``model/`` and ``tb/`` by ``make eco1-source``:

- ``rtl.patch``: ``config_write`` of ``stream_in`` becomes ``config_take``
  and a zero select. The take of the beat is left as it was.
- ``model.patch``: the model writes no register for a nonzero select, and
  the case generator places 18 foreign beats in ten cases (specification,
  Foreign beats).
- ``bench.patch``: the one line of the bench that names its case folder.

The bench diff, in full::

    -    return {LANES == 2 ? "tests/cases/" : $sformatf("tests/cases_%0d_lanes/", LANES), name};
    +    return {LANES == 2 ? "tests/cases/" : $sformatf("build/rebinner3_eco1/src/tests/cases_%0d_lanes/", LANES), name};

The copy's cases differ from release 1.4's only in ``input.hex``,
``counts.hex`` and ``release.hex``. Every lane's expected output is the
same. The copy's synthesis by the unchanged script gave 105,553 cells, 24,539 of
them registers, against 105,961 and 24,539 for release 1.4's RTL. Synthesis
maps the whole design again, so the counts differ by more than the new term.
That netlist serves only as the reference of the sign-off's equivalence
check, and the layout keeps release 1.4's cells.

On the patched RTL the bench passed all 12 runs. Coverage was 99.845% of
lines and 99.373% of branches, and the sign-off's draw caught 29 of 30
mutants and 20 of 20 in control logic, as in release 1.4. The one survivor is
mutant 19, which ``make formal`` proves equivalent. The draw put no mutant on
the new select logic, so twelve were made by hand in a scratch copy (each
select bit left out of the zero check, the select stuck at 1 and at 0,
inverted, and the select gating the take of the beat as well). The bench
caught all twelve. The last four stop every run or hang in mid-stream.

Bad input
---------

``make eco1-bad-input`` runs the same bench and cases on release 1.4's
RTL. Lock and design passed and the bench failed, with 5 of 15 items
passing (``workload``, ``band_rate`` and the three items that are not
runs). Every run with a foreign beat failed on a lane's data::

    fail run/test=full_rate: BENCH FAIL lane 0 beat 0 in cycle 187: expected view 0 ray 0 tlast 0 rows 74a0 b87a c36f 7100, got view 0 ray 0 tlast 0 rows 93d0 3772 b62c db3b
    fail run/test=high_water: BENCH FAIL lane 0 beat 2048 in cycle 5144: expected view 0 ray 0 tlast 0 rows 5904 b564 880b 88a5, got view 0 ray 0 tlast 0 rows 0000 0000 0000 0000
    fail run/test=two_bands: BENCH FAIL lane 0 beat 1024 in cycle 4392: expected view 0 ray 0 tlast 0 rows 8555 2a27 7110 4130, got view 0 ray 0 tlast 0 rows 87b0 7d44 967b 2392
    fail run/test=ring_limit: BENCH FAIL lane 2 beat 619 in cycle 2782: expected view 16 ray 107 tlast 0 rows 62e7 1892 458c 4375, got view 16 ray 107 tlast 0 rows 5aa6 0cde 2b96 181c

The other six (``tready_drop``, ``remainders``, ``edges``, ``reset``,
``parity``, ``out_of_step``) failed in the same way. The target passes only
on this outcome and is in ``make check``. Given the wrong list of expected
runs, it failed.

The change on the layout
------------------------

``flow/eco1_connect.tcl`` found the write term by query, as the one net that
feeds both the 39 geometry write gates' enables and the input stage's three
control registers, with loads that reach only the enables::

    write term _017065_, active low, formed by _098138_ (sg13g2_and3_1)
      decoder load rebuffer34146/A
      decoder load _110209_/A
    spares taken: 9 in clusters 31, 32 and 46; 24 nets touched

.. list-table:: Spares taken
   :header-rows: 1

   * - cell
     - instance
     - cluster
     - distance (um)
     - to
   * - ``sg13g2_nor2_1``
     - ``spare_31_nor2_0``, ``spare_31_nor2_1``
     - 31
     - 151.6, 143.6
     - the select flops' centre
   * - ``sg13g2_nor2_1``
     - ``spare_32_nor2_0``, ``spare_32_nor2_1``
     - 32
     - 297.2, 305.3
     - the select flops' centre
   * - ``sg13g2_and2_1``
     - ``spare_31_and2``, ``spare_32_and2``
     - 31, 32
     - 147.7, 301.2
     - the select flops' centre
   * - ``sg13g2_nand2_1``
     - ``spare_32_nand2_0``
     - 32
     - 303.4
     - the select flops' centre
   * - ``sg13g2_buf_8``
     - ``spare_32_buffer``
     - 32
     - 287.8
     - the select flops' centre
   * - ``sg13g2_or2_1``
     - ``spare_46_or2``
     - 46
     - 49.3
     - the decoders' two gates

The netlist difference against release 1.4 (``make eco1-netlist-diff``) is
28 pins on other nets and no cell added, removed or of another type: the
decoders' two pins (``_110209_/A`` and ``rebuffer34146/A``) move from
``_017065_`` to ``eco1_write_selected_n``, and the nine spares' 17 inputs
leave their tie nets for the select bits and the new nets, with their 9
outputs connected.

``flow/eco1_route.tcl`` read the edited DEF, held the other 140,276 nets as
special wiring (2,592,701 shapes), and routed the 24 touched nets in 11 s of
wall time. Global routing took 6,530 um, and detailed routing ended with no
violation. The router found one antenna violation and mended it with a
jumper (a layer change, no cell). ``scripts/splice_nets.py`` put the 24 nets'
wiring into the edited DEF, and no new via was defined.

.. list-table:: Touched nets, wire in um
   :header-rows: 1

   * - nets
     - release 1.4
     - ECO 1
   * - select bits 56 to 63
     - 2,338
     - 3,571
   * - ``_017065_``
     - 166
     - 152
   * - the nine new nets
     - 0
     - 2,033
   * - six tie nets
     - 164
     - 117
   * - total
     - 2,668
     - 5,873

The touched nets, with the layers of their old and new wiring
(``build/rebinner3_eco1/flow/eco/layers.txt``):

.. list-table::
   :header-rows: 1

   * - nets
     - old wiring
     - new wiring
   * - ``u_core.u_stream.front_data[56]``, ``[63]``
     - Metal1 to Metal5
     - Metal1 to Metal5
   * - ``u_core.u_stream.front_data[57]``
     - Metal1 to Metal3
     - Metal1 to Metal5
   * - ``u_core.u_stream.front_data[59]``, ``[61]``, ``[62]``
     - Metal1 to Metal4
     - Metal1 to Metal5
   * - ``u_core.u_stream.front_data[58]``, ``[60]``
     - Metal1 to Metal4
     - Metal1 to Metal4
   * - ``_017065_``
     - Metal1 to Metal5
     - Metal1 to Metal4
   * - ``eco1_select_half_0``, ``eco1_select_nonzero_buffered``
     - none
     - Metal1 to Metal5
   * - ``eco1_write_selected_n``
     - none
     - Metal1 to Metal4
   * - ``eco1_select_zero_0`` to ``_3``, ``eco1_select_half_1``,
       ``eco1_select_nonzero``
     - none
     - Metal1 to Metal3
   * - ``spare_31_low_0``, ``spare_32_low_0``
     - Metal1, Metal2
     - Metal1, Metal2
   * - ``spare_31_low_1``, ``spare_32_low_1``, ``spare_32_low_2``,
       ``spare_46_low_1``
     - Metal1 to Metal3
     - Metal1 to Metal3

Each range of metals includes the vias between them. The old wiring of
``_017065_`` and of select bits 56 and 63 ran on Metal5,
and the new wiring of six nets does, so the changed layers are Metal1 to
Metal5 and Via1 to Via4. The frozen layers of the sign-off configuration are
therefore TopVia1 and TopMetal1 only.

Timing
------

The flow's final timing on the sign-off's extraction, against release 1.4:

.. list-table::
   :header-rows: 1

   * - mode and corner
     - setup, release 1.4
     - setup, ECO 1
     - hold, release 1.4
     - hold, ECO 1
   * - functional, slow
     - +0.270
     - +0.278
     - +0.233
     - +0.233
   * - functional, fast
     - +3.073
     - +3.105
     - +0.068
     - +0.068
   * - shift, slow
     - +32.270
     - +32.278
     - +0.233
     - +0.233
   * - shift, fast
     - +35.073
     - +35.105
     - +0.068
     - +0.068

The worst path of the block is not a touched one, and it came out 8 ps
better, because a select net on it was routed again. Through the touched
nets (``make eco1-paths``) the worst setup is +1.310 ns at the slow corner,
on the input stage's existing path through ``_017065_`` to the front
register, and +2.134 ns on the new path from a select flop through the zero
detect, the buffered wire and the OR gate to the write gates. The worst hold
through a touched net is +0.252 ns at the fast corner (a select flop's
existing scan path), and the new path to the write gates holds by +0.809 ns
there. No timing fix was needed, so no delay cell or spare buffer was taken
for timing.

Not checked
-----------

- Foreign writes to addresses 0x00 and 0x01 are not exercised (specification,
  Foreign beats), nor foreign beats to unused addresses or with bits 127:64
  set, nor whether a foreign beat was held before a band switch.
- The hand-made select mutants ran in a scratch copy and are not part of the
  sign-off's draw.
- The base's floorplan check is not run on ECO 1's layout: it holds every
  spare input tied, which the taken spares no longer are. The sign-off's
  frozen check holds that no cell moved.
