drc-r01 and drc-r02: the kit's density and extra rules on the partition
=======================================================================

Sign-off runs the kit's DRC decks without the extra rules and without density (``extra_rules = false``, as at a
release). We ran the kit's own DRC script on the partition GDS of release-2, outside sign-off, to see what those
two leave out. The top was not run: its die is five times the partition's, and the extra rules run on one core.

drc-r01: density only
---------------------

``run_drc.py --density_only`` on ``deint_part`` (27 minutes) fails, with 94 markers::

   Violated rules are : {'M3.j', 'TM1.c', 'M2.j', 'M3Fil.h', 'M5.j', 'M2Fil.h', 'M1Fil.h', 'M1.j', 'M5Fil.h',
   'TM2.c', 'M4Fil.h', 'AFil.g', 'M4.j'}

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - rules
     - what they ask
     - markers
   * - AFil.g, M1.j to M5.j
     - global Activ and Metal1 to Metal5 density of at least 35%
     - 1 each
   * - TM1.c, TM2.c
     - global TopMetal1 and TopMetal2 density of at least 25%
     - 1 each
   * - M1Fil.h to M5Fil.h
     - metal and fill coverage of at least 25% in every 800 x 800 um window
     - 14 to 24 each

The flow inserts no Activ or metal fill, and the banks and the sparse logic above them leave every layer far below
these minimums. The block does not meet the kit's density rules as delivered. A fill step, by the block or by the
chip over it, must bring each layer up, and none was tried here.

drc-r02: extra rules
--------------------

``run_drc.py --mp=2 --no_density`` on ``deint_part`` runs the deck table by table and, beside them, the deck of
the extra rules (``sg13g2_maximal``) on one core. In 98 minutes all 38 tables finished. 37 have no marker:

   activ activfiller angle cont contbar copperpillar forbidden gatpoly gatpolyfiller latchup lbe metal1 metaln
   metalnfiller metalslits mim nbulay npnsubstratetie nwell pad passiv pin psd pwellblock schottkydiode sealring
   solderbump thickgateox topmetal1 topmetal1filler topmetal2 topmetal2filler topvia1 topvia2 via1 vian

The off-grid table has 1,024 markers, all ``metal1_pin_Offgrid`` (5 nm drawing grid) on pin shapes inside the kit's
SRAM layout ``RM_IHPSG13_1P_2048x64_c2_bm_bist``. None lies in our cells or wiring. Sign-off takes that SRAM as the
kit's black box, and we leave its layout as the kit ships it.

The deck of the extra rules had written nothing but its start after 98 minutes of one core, and we stopped it
there. The extra rules therefore stay unchecked at both levels, and neither run was made on the top.
