Release 1.2 change plan
=======================

Release 1.2 adds a per-core mask for migratory grants. Software can then turn prediction off for a
core whose workload reads lines without writing them, since such a core gains nothing from an
ExclusiveMigratory grant and the next reader of the line then needs a snoop. The register, the
bundle and the grant rule are given in the specification and the interface (release 1.2). This
plan gives how the change is made: an RTL patch on the frozen release 1.1 RTL, and an ECO on
release 1.1's routed database (route-6). The frozen design rebuilds exactly, and the ECO layout has
a sign-off configuration of its own, ``sf_slice_eco1``.

RTL patch
---------

The patch lies in ``eco/rtl.patch`` and is applied by make to a copy of the release's RTL. It
changes three units.

=========== ============================================================================================
Unit        Change
=========== ============================================================================================
sf_csr      APB register ``mig_mask[15:0]`` at index 13 (0x034), reset to 0xFFFF by the APB reset,
            written by a write to index 13 as a configuration write, read back from the APB domain.
            ``config_hold`` grows from 5 to 21 bits and carries ``mig_mask``. Core register
            ``cfg_mig_mask[15:0]``, reset to 0xFFFF by the core reset and loaded with the rest of the
            bundle. Decode: ``INDEX_LAST`` becomes 13, reads of index 13 are not core accesses.
            ID reads ``{16'd0, 4'd1, 4'(NUM_BANKS), 8'h5F}``.
sf_slice    ``cfg_mig_mask`` from ``u_csr`` to every bank.
sf_bank     ``mig_allowed = cfg_mig_en & cfg_mig_mask[upd_core]`` drives the port ``cfg_mig_en``
            of ``u_update`` in place of the configuration bit. The net is kept in synthesis.
=========== ============================================================================================

Where the mask enters the decision
    In release 1.1 the configuration bit ``cfg_mig_en`` enters a bank only through ``u_update``,
    and there only in the term ``predicted``, which selects the ExclusiveMigratory row of the
    directory table. Replacing the bit in bank *k* by ``mig_allowed`` therefore gives exactly the
    rule of the specification and changes nothing else: detection, confidence and the migratory bit
    do not read the bit, and ``event_migratory`` is ``normal && predicted``, so CNT_MIGRATORY counts
    the grants that were made. ``upd_core`` is the requester of the op in UPD, so the mask bit that
    is read is the requester's, from the bundle that is current in the UPD cycle. The select is
    indexed rather than an AND-OR with the one-hot ``upd_core_bit``, so that with the mask at
    0xFFFF ``mig_allowed`` equals ``cfg_mig_en`` in every state, reachable or not.

Gates of the new flops
    Each new flop stays on the clock of the always block that the RTL puts it in. ``mig_mask``
    lies behind ``u_csr.u_apb_clock_gate`` with its write enable as a mux, as ``mig_en`` does.
    The new ``config_hold`` bits load on ``config_start``, so synthesis puts them on the second-level
    gate that already clocks ``config_hold[4:0]``. ``cfg_mig_mask`` lies behind
    ``u_csr.u_core_clock_gate`` with the other ``cfg_*`` flops. No gate is added. The provisional
    synthesis of the patch (30 s at 4 threads) gave 325 clock gates, as the release has, and 48
    flops more.

Crossing
    The new ``config_hold`` bits are held while ``config_request`` is up and taken by the core after
    its synchronized request, as the released bits are. The sign-off configuration names
    ``u_csr.config_hold`` as a qualified crossing, which takes every bit.

Timing
    On route-6 at SS the worst path from ``u_csr.cfg_mig_en`` has 110.7 ps of slack, to a bank's tag
    SRAM write data (run eco-0). ``mig_allowed`` adds a 16-to-1 select and an AND after the
    configuration flops. Its inputs are all registers, so the cost falls on the path from the
    configuration flops: 80 to 100 ps at SS by the specification's step delays, which leaves 10 to
    30 ps, so this path may become the block's worst. The patched netlist is timed on route-6's
    placement before detailed routing. The block's worst path today (+46.6 ps, from
    ``upd_clean_unique`` to the pattern SRAM's parity bit) does not pass the new logic. In shift
    mode the 16 new paths from ``config_hold`` (``pclk``) to ``cfg_mig_mask`` (``clk``) need hold
    delay, as the released bits do.

The ECO
-------

The ECO starts from route-6's final database, as make rebuilds it, and is a sequence of scripts
under ``eco/``. The released layout has no spare cells, so the ECO adds cells on every layer.

1. Synthesis of the patched RTL with the release's settings and script.
2. The netlist patch. Both netlists are simulated with the same random values at their registers,
   ports and macro outputs. An endpoint (register input, macro input, port, gate enable) whose
   value differs is changed. In each bank, the loads of the configuration bit are moved to a copy
   of ``mig_allowed``'s cone. The fan-in cones of the changed endpoints and of the new registers are
   then copied from the new netlist, cut at every net whose values equal a net of route-6. Cells
   that no longer drive anything are removed. The patched netlist must give every endpoint the
   values of the new netlist, or the step fails. Since a rarely active net can match another on
   random values, the patched database is also proved equal to the new synthesis by the
   equivalence checker before placement.
3. New cells and nets go into the database. The new flops are swapped for their scan twins, hung
   on the tree of the gate that their RTL enable names (the leaf nearest the flop), and stitched
   into the chains.
4. New cells are placed in free sites near the cells that they connect to, with every start cell
   locked. Fill and decap are removed where the new cells need the sites.
5. Incremental global route, with the wires of every net whose pins changed destroyed, and
   detailed route.
6. Repair of what the ECO broke, judged on extracted parasitics at SS and FF in both modes.
7. Fill and decap, the final route, extraction, and the GDS merge.

Estimate
    48 flops, 8 mask selects of about 12 cells each, the decode and read-back of index 13 and the
    ID bit (about 25 cells), and the enable and reset logic of the 32 new enabled flops (about 64
    cells) make about 250 cells. Buffers for the 16 mask nets, each of which reaches all eight
    banks, shift hold delay on the 16 new crossing paths and the scan links add about 100. The
    estimate is 350 cells, and the goal in the sign-off configuration allows twice that, 700 cells
    added.

Scan
    The 48 new flops give 3 more to each of the 16 chains. The 32 new ``pclk`` flops can only go into
    chain 15 after its lockup latch, because the frozen func constraints time chain 15's output
    from ``pclk`` and every other chain's from ``clk``. Each new flop is inserted at its place in
    the stitch's clock order, the ``clk`` flops in the chain that passes their gate's leaf and the
    ``pclk`` flops in chain 15 after the latch. The chains are then balanced by moving each
    boundary along the clock order, which changes a few links at each boundary. No chain ends on a
    synchronizer.

Frozen keeps
    ``sf_slice_eco1`` starts from route-6's final DEF and keeps ports, pins, pin order, outline,
    placement and the clock tree. Its except rows name only the new and removed cells and the new
    sinks, each with its reason, and are written from the ECO's first run. The scan links that the
    re-stitch changes are nets, which no keep covers.

Sign-off configuration
    ``sf_slice_eco1`` includes the specification's limits, so every limit of release 1.1 holds. It
    differs from ``sf_slice`` in its design (the patched copy), its files (the patched synthesis
    and the ECO layout), its frozen table and goals, and its unread-input row, which lists
    ``apb_pwdata[16]`` to ``[31]``, since MIG_MASK takes write-data bits 0 to 15.

Verification
------------

The test patch (``eco/tb.patch``, the bench, the reference model and cases) is written from the
specification, not from the RTL patch. Coverage and mutants are taken on the patched design. The
equivalence checker proves the patched synthesis equal to the patched RTL and the ECO netlist
equal to the patched synthesis, and the sign-off command proves the ECO netlist equal to the
patched synthesis. ``make signoff`` runs the project's own scripts on the ECO layout as on route-6:
power ratios of three seeds a load, gated flops, SLVT share, drop at 1.25 times full load, SRAM
enables, SRAM supply straps, insertion delay and skew, the reset check and scan shift through
every chain.

Outcome
-------

The ECO as built follows these steps with two additions, both recorded in the run eco-1. The
patch's long nets get repeaters on placement estimates before routing, because repair does not cut
a routed net for length, and a last stage on the routed database takes base hold buffers on the
latest paths one size down where the fast corners keep their hold. The mask bits cost more than
the estimate: about 150 ps from the register block to the far banks and 190 ps in the select
before repair. The layout adds 679 cells against the estimate of 350 and the goal of 700, and
sign-off reads +4.1 ps of setup at SS.
