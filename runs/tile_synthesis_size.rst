Tile size under synthesis settings
==================================

The tile's sign-off is open on size alone. Its synthesis of commit 624cf2a
has 86,258 logic cells against the 78,000 that the size check allows (1.5
times the planned 52,000). The RTL is frozen, so this run asked whether a
synthesis setting alone, with the same RTL, brings the count under the
limit.

Method
------

Each variant ran the flow's synthesis step on the frozen RTL (commit
ace5a8a, same RTL as 624cf2a) in a scratch work folder, with the tile's
settings and one or two of them changed. The cells were counted from each
run's ``synth_stat.txt`` as the size check counts them, without buffers, tie
cells and the eight SRAMs. For the unchanged settings this count equals the
check's 86,258. Each synthesis took two to four minutes.

Results
-------

.. list-table::
   :header-rows: 1

   * - Variant
     - Logic cells
     - Cells in all
     - Inverters
     - Cell area (um2)
   * - Tile settings (speed script, no generic ABC pass, Kogge-Stone
       carries, no adder cells, ``*xp*`` cells barred)
     - 86,258
     - 93,319
     - 7,422
     - 20,363
   * - Brent-Kung carries
     - 86,194
     - 93,236
     - 7,289
     - 20,380
   * - Sklansky carries
     - 86,476
     - 93,532
     - 7,567
     - 20,373
   * - Full and half adder cells (the platform's adder map)
     - 86,991
     - 93,078
     - 21,038
     - 19,422
   * - ABC area script
     - 92,884
     - 98,207
     - 11,168
     - 20,419
   * - ABC area script, Brent-Kung carries
     - 91,324
     - 96,705
     - 11,190
     - 20,293
   * - Generic ABC pass kept (no ``-noabc``)
     - 86,449
     - 93,601
     - 7,245
     - 20,358
   * - ``*xp*`` and ``*x1p*`` cells allowed
     - 84,342
     - 90,046
     - 6,209
     - 18,384
   * - ``*xp*`` cells allowed, ABC area script
     - 97,706
     - 102,350
     - 15,100
     - 18,436
   * - ``*xp*`` cells allowed, generic ABC pass kept
     - 83,961
     - 89,580
     - 5,740
     - 18,366

No setting comes within 5,900 cells of the limit. The carry architecture
moves the count by under 0.3%, since the wide adds are few beside the
carry-save rows. The adder cells replace a majority gate and two XORs by one
cell but add an inverter on each output. The area script maps to smaller
cells with more inverters, so it raises the count. Allowing the small
inverting cells, which the platform bars, saves 2.7%, the most of any
setting. Flop count stays at 13,233 to 13,261 in every variant.

A hierarchical synthesis of the same RTL (kept modules, so without
optimization across them) shows where the cells are: each update half-lane
holds about 28,400, prediction 12,400, the posterior and measurement queues
5,500 and 3,900, the four bank units 3,000 each, and the three link
receivers and three transmitters 2,700 and 1,450 each.

Cause and what stays open
-------------------------

The count is set by the RTL, above all by the two update half-lanes, not by
mapping. The specification (section Frame sequence) gives each half-lane one
cell every four cycles, so the tile takes a beat every four cycles, 1.5
times the rate it receives at ``N_TILES`` = 6. One lane that takes a cell
every three cycles would serve that rate and save about one lane's cells,
but it changes the architecture after RTL freeze and needs the timing of
the whole tile closed again. That change was not made, so the size miss
stays open with the tile's settings unchanged. None of the variants was
taken through placement, since none meets the limit.
