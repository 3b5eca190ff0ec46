rmc_top: the release 1.1 ECO
============================

Release 1.1 changes the register port's behaviour across a core reset (plan, "Release 1.1 ECO").
The change is a patch on the frozen 1.0 RTL: the core reset synchronizer gains a third and fourth
stage that hold the core's reset back by two ``clk`` edges on assertion, the register domain
reads the earlier stage, the write readies leave ``rst_n``, and a write that the core did not
take is answered SLVERR. ``flow/eco.tcl`` makes the same change on the routed 1.0 top.

Base
----

``make check-release-base`` rebuilt the bank and the frozen top from the 1.0 sources and compared
15 files with the checksums of the release 1.0 build (the clean checkout of 41fa1c3): the bank's
netlists, DEF, database, GDS, LEF and three Liberty views, and the top's netlists, database, DEF,
SPEF and GDS. All 15 were equal::

    check-release-base: rmc_top/final.odb: OK
    check-release-base: rmc_top/final.gds: OK
    PASS check-release-base: 15 files equal the release 1.0 build

With one checksum changed, the same target failed (``rmc_bank/synth.v: FAILED``).

The ECO stage
-------------

The resynthesized patch has 17,894 cells and 6,856 registers, three more than 1.0.
``flow/eco_patch.py`` takes the fan-in cones of twelve points out of that netlist: the registers
``wr_ready_q``, ``cmd_req_q``, ``bvalid_q`` and ``slverr_q``, the new synchronizer stages, the
synchronizer's new and rewired gates, and the outputs ``axi_awready``, ``axi_wready`` and
``axi_bresp[1]``. That gives 22 gates. The ECO then deletes the old cones that nothing reads any
more (14 cells, among them the AND3 that joined ``rst_n`` into the write readies). It places the
new cells beside their logic with every other cell locked, and routes only the touched nets.

Three runs of the stage failed before it closed:

* The detailed router found no access point for the first hold buffers (DRT-0073). They lay
  stacked at the same spot: ``insert_buffer`` hands back an instance handle that the locking
  step did not recognise as new, so the buffers were locked with the rest and never legalized.
  The stage now finds each new buffer again by name.
* Hold padding at the clock peers before routing, on estimated wires, added 14 buffers where 9
  were needed once the wires were routed. Peers are now padded only on the extracted wires, and
  only back to their own 1.0 slack or the 15 ps margin, whichever is less.
* ``make check-targets`` failed scan coverage: "3 flops without scan". The new registers are now
  scan flops, each stitched into the chain of the register whose clock net it shares, right
  after it. Their scan inputs, and the ones that they hand on, are hold endpoints of the stage.

The stage's own report on the extracted wires (flow's view, both corners loaded)::

    [rmc_top_eco] eco.base: worst setup slack -333.6 ps, worst hold slack 11.8 ps
    [rmc_top_eco] 25 cells added
    [rmc_top_eco] 14 cells removed with their cones
    [rmc_top_eco] u_core_reset.g_lead.u_lead_gate sized to AND3x2_ASAP7_75t_L, 43.8 ps of setup
    [rmc_top_eco] eco.routed: worst setup slack 44.1 ps, worst hold slack -3.7 ps
    [rmc_top_eco] 9 more hold buffers
    [rmc_top_eco] eco.repaired: worst setup slack 44.1 ps, worst hold slack 12.3 ps
    [rmc_top_eco] ECO: 34 cells added, 14 removed

The base's setup of -333.6 ps is the 1.0 path from ``rst_n`` to ``axi_wready`` under the ECO's
constraints, which no longer bound it at 1,778 ps. The ECO removes that path.

Sign-off
--------

The top's sign-off reads the ECO's database and the patched sources, and freezes ports, pins,
pin order, outline, placement and clock tree against the 1.0 database. Its frozen check listed
the ECO's changes::

    cells_added 34, cells_removed 14, cells_resized 0, cells_moved 0, nets_rerouted 81

The equivalence check proved the ECO's netlist equal to the resynthesized patch: 216 outputs,
6,856 registers' next states, clocks and resets, and 1,480 bank inputs.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1 ECO
   * - Top setup, worst over modes and corners
     - +42.1 ps
     - +42.1 ps (the same ``rsp0_ready`` path)
   * - Top hold, worst
     - +10.7 ps
     - +12.4 ps (``axi_arvalid`` to ``u_regs.axi_rdata[5]`` at FF)
   * - Reset pin paths, least slack at SS
     - +67 ps (``rst_n`` to ``upd_ready``)
     - +67 ps, the same path
   * - Registers
     - 6,853
     - 6,856, all on scan chains
   * - Bank budgets, least margin
     - +21.7 ps setup, +4.8 ps hold
     - +21.7 ps setup, +4.8 ps hold

These figures are from a development run of ``signoff run signoff/rmc_top.toml --only
logic,timing`` at 9ec9c78; ``runs/release-1.1.rst`` has those of the clean checkout.
