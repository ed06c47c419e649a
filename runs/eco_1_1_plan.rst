Plan of the release 1.1 ECO
===========================

Release 1.1 adds the counts-left bit to the idle-timeout record (*Specification*,
section *Visit*) as a functional ECO on the routed and signed-off database of release
1.0.1. This plan was written before the first ECO run. Its cone sizes come from
``eco/cone_copy.py`` on the resynthesized patched RTL and from a read of the 1.0.1
database. They are estimates that the run replaces with its own figures.

Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 38 10 52

   * - Register
     - Count
     - Input cone in the resynthesized netlist
   * - ``g_bank[*].u_bank.u_sweeper.decide_counts`` (added)
     - 10
     - OR of the 53 count and saturate bits of ``check_entry``, about 15 gates
       a bank
   * - ``u_timeout_queue.granted_record[14]`` (added)
     - 1
     - the round-robin choice among the ten ``decide_counts`` and requests
   * - ``u_timeout_queue.g_entry[*].word[14]`` (added)
     - 32
     - ``granted_record[14]``, on the entry's clock gate
   * - ``u_fifo.g_entry[*].word[3]`` (new cone)
     - 8
     - arbiter choice between the eviction queue's bit 3 and the timeout
       queue's bit 14, through both read muxes

The copy takes the union of these cones: 409 gates, with 662 boundary pins on
registers that already exist. Every other register keeps its cone, and the
equivalence check against the resynthesized RTL proves that. The register names
match between the two netlists. The stored word keeps its 14 old bits in place
and adds bit 14 on top, so no other bit of the queue changes its source (design
review R35).

Placement
---------

* Each new cell starts at the mean place of the cells it connects to, and only
  the new cells are then legalized, with every cell of the start locked.
* The OR gates of a sweeper land beside its ``check_entry`` flops, and
  ``decide_counts`` between them and the record mux, in the bank's own channel.
  Banks 0 to 4 lie in the lower leg of the L and 5 to 9 in the left leg, so new
  cells go into both legs.
* ``granted_record[14]`` lands beside the other ``granted_record`` bits near the
  corner of the L (about x = 58 µm, y = 58 µm), and each ``word[14]`` beside its
  entry at the left end of the queue (x = 2 to 13 µm, y = 52 µm).
* The worst setup path of 1.0.1 (+37.4 ps at SS, ``u_input.in_data[9]`` to
  ``g_bank[5].u_bank.u_sweeper.pass_pending``) runs through the pass start logic.
  No new gate lies on it, and no cell of it may move.

Clock tree
----------

* Each added flop joins the leaf net of the tree below its clock source whose
  buffer is nearest: the ``clk_core`` leaves near each sweeper and the queue's
  granted copy, and for ``word[14]`` the buffer below the entry's clock gate,
  which drives the entry's 14 other flops today.
* One more sink on a leaf that drives 15 to 43 sinks changes its delay by well
  under 1 ps, so skew and insertion stay within about 1 ps of 1.0.1 (clk_core
  skew 39.9 ps, insertion 249.6 / 255.8 ps). ``make clock-check`` measures them.

Scan
----

* Each added flop goes into its chain just ahead of the nearest core scan flop
  and takes that flop's scan enable. The DMA chain is left alone.
* The core chains hold 819 flops (chains 0 to 6) and 818 (chain 7). Even with all
  43 on one chain it would hold 862, inside the flow's limit of 900. The chains
  whose count changes by an odd number change their output polarity, which the
  integration notes then state.

Cells and frozen figures
------------------------

* Added: 409 gates and 43 flops, plus repair. The ``word[14]`` net fans out to
  32 flops across the queue, as ``granted_record``'s other bits do through
  buffers, and the new hold paths need some delay cells. We estimate 60 repair
  cells, so about 510 in all.
* Removed: 15 gates, which drive only the old input of the eight
  ``word[3]`` flops (ten OA332, one each of AND3, AND4, AND5, AOI21 and OA22).

The ECO configuration ``flow_counter_eco`` holds these as its own targets:

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Frozen figure
     - Target
     - From
   * - ``cells_moved``
     - 0
     - every start cell held
   * - ``cells_added``
     - at most 765
     - 510 estimated, plus half
   * - ``cells_removed``
     - at most 22
     - 15 estimated, plus half

Its ``[frozen]`` table starts from the routed 1.0.1 database and keeps ports,
placement, clock tree, pins, pin order and outline. The 43 added flops are
excepted from the clock tree, and the removed gates from placement, each by name
with its reason.
