ECO 1: ERRORS bit 8, TMCC lock lost
===================================

Release 1.2 adds a sticky flag for a loss of TMCC frame lock to ERRORS. A host that polls TMCC_STATUS misses a loss
of lock that is shorter than its poll interval, and the flag keeps it until the host clears ERRORS.

* ERRORS[8] is set in the core_clk cycle after the lock flag that the register file sees (TMCC_STATUS[0]) falls
  from 1 to 0.
* It is held until a write to ERRORS, which clears the whole register as before, or a core reset.
* A fall in the cycle of the clearing strobe leaves it set, as a tag gap meeting that write does.
* It resets to 0. Nothing else changes.

The change is made on the routed top of release 1.2's base, in the metal layers alone, on the spare group nearest
the register file. The base's RTL and scripts stay as they are, so make rebuilds the base's database first.

Files
-----

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - content
   * - ``eco/rtl.patch``
     - the register file's two new flops and the read multiplexer's bit 8 (``rtl/deint_registers.sv``)
   * - ``eco/tb.patch``
     - the testbench's checks of the bit (``eco/tb_checks.rst``)
   * - ``flow/deint_top/eco.tcl``
     - the change list: the base cells it names, the spare pins and the nets they join
   * - ``flow/common/eco.tcl``
     - the ECO stage, shared by both levels
   * - ``flow/common/eco.mk``
     - the patched copy of the sources, its synthesis, the stage, and the project's checks on the changed top
   * - ``signoff/deint_top_eco.toml``
     - the sign-off configuration of the changed top, with the top's locked limits and a [frozen] table

Logic
-----

The RTL adds two registers to ``deint_registers``.

.. code-block:: text

   locked_previous <= tmcc_current.locked;
   lock_lost <= locked_previous & ~tmcc_current.locked | lock_lost & ~errors_clear;
   read_value[8] <= lock_lost at ERRORS, the old value elsewhere

Synthesis of the base gives a decode of the ERRORS address (a ``nor3`` on ``request_address``) and, ahead of the
``a22oi`` that loads ``read_data[8]``, the OR of the other registers' bit 8. Bit 8 of ERRORS read 0, so a multiplexer
on the decode can pass ``lock_lost`` in place of that OR without an AND term.

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - spare
     - pin
     - joins
   * - ``flop0``
     - D, CLK, RESET_B
     - the lock flag (``u_link_core.tmcc_current[5]``), a core_clk leaf beside the one of ``errors_clear``, the core
       reset tree; its output is named ``u_registers.locked_previous``
   * - ``inv``
     - A
     - the lock flag
   * - ``and2``
     - A, B
     - ``locked_previous`` and the inverted lock flag: the fall
   * - ``nor2``
     - A, B
     - ``lock_lost`` inverted (the flop's Q_N) and ``errors_clear``: the hold term
   * - ``or2``
     - A, B
     - the fall and the hold term
   * - ``flop1``
     - D, CLK, RESET_B
     - the OR, a second leaf beside that of ``errors_clear``, the core reset tree; its output is named
       ``u_registers.lock_lost``
   * - ``mux2``
     - S, A0, A1
     - the ERRORS decode, the OR of the other registers' bit 8, ``lock_lost``
   * - base ``a22oi``
     - A1
     - moves from the OR to the multiplexer's output

The new registers' output nets carry the RTL's names, by which equivalence pairs them with the patched RTL's
registers. Each new flop joins a clock leaf driven from the same parent as the leaf of ``errors_clear``, so that it
sees the register file's insertion delay. The leaf with the fewest loads is taken while it stays within the
fan-out limit of 8, and the reset joins the nearest net of the reset tree with room for one more load. The stage
finds every net before it changes anything, moves each pin off its tie, takes the wires off the touched nets and
routes only those again. It stops if a named base cell is missing or has another master, if a net would drive
more than eight pins, or if any cell was added, moved or resized.

The new flops are not in a scan chain, like every spare.
