Protocol models
===============

The neighbor links and the accumulator bank units carry the ordering and
hazard rules of the tile. Both are checked with Murphi models before their RTL
is written. The link model follows the messages between four tiles, and the
bank model follows one bank unit cycle by cycle. Each model runs at the
smallest size at which requests collide, and every field that is not in use
is held undefined to keep the state space small.

Running the models
------------------

You need Rumur (Debian package ``rumur``) and a C compiler. From the top of
the checkout, run::

   make -f murphi/model.mk model

The project Makefile includes ``murphi/model.mk`` for its own ``make model``.
The target builds three verifiers in ``build/murphi`` (set
``MODEL_BUILD`` to move them), runs each on two threads and prints a progress
line every 500,000 states. A run passes only if the verifier exits with status
zero and reports ``No error found.``. An error, a crash or a run past 300 s
fails the target, and the full log with the error trace stays in the build
folder. The models are not part of CI.

Link model
----------

``murphi/link.m`` holds a 2 x 2 tile array. Each tile has one vertical link
and one cross link in each direction. The model contains:

* the transmit queue of every link, shared on the vertical links by the
  tile's own fragments and the relayed ones,
* the credit counter of every transmitter and the credits on their way back,
* the cross receive queue, which delivers into a bank or relays into the
  vertical transmit queue and waits there for room,
* the vertical receivers, which always drain into the banks,
* the end marker rules and the done condition of the specification.

Each tile of the south row issues one fragment of each class: an edge
fragment to its vertical neighbor, an edge fragment to its cross neighbor
and a diagonal fragment through the cross neighbor. A cell may send any
combination of the three at once. The north row sends only its end markers.
The model is built with ``CREDITS`` set to 1 and to 2.

The properties below are checked in every reachable state.

.. list-table::
   :header-rows: 1

   * - Property
     - Check
   * - No fragment lost
     - In the final state every fragment has been delivered.
   * - No fragment counted twice
     - A ghost bit per fragment is set on delivery, and a second delivery is
       an error.
   * - Fragments reach the right tile
     - The tile that delivers a fragment is its target.
   * - End markers follow their fragments
     - A fragment behind an end marker on one link is an error. When a tile's
       done is set, every fragment addressed to it has been delivered.
   * - Credits are consistent
     - A credit that arrives at a full counter, or a message that arrives at
       a full receive queue, is an error. Credits held, queued and returning
       always add up to the credit count.
   * - No deadlock
     - The only state without a move is the finished frame, in which every
       tile is done, every queue is empty and every credit is home.

Every rule except the one that holds the finished state moves a message or a
credit forward, so the state graph has no cycle. A state from which the frame
cannot finish would therefore have no move at all, and the verifier's stuck
state detection finds it.

The model leaves out the following:

* fragments from the north row, which use the same rules mirrored,
* more than one fragment of a class per tile,
* cells that send more than two fragments on one link,
* transmit queues deeper than two entries and receive queues deeper than two,
* tiles with both a north and a south neighbor,
* missing neighbors and their straps,
* cycle timing, the receive bypass and the latency table,
* bank contention, because a bank unit is taken to accept a fragment within
  a slot,
* fragment data values.

Bank model
----------

``murphi/bank.m`` holds one bank unit with two addresses and contributions of
1 or 2. The clock alternates between the read cycle and the write cycle, and
the model contains the address register, the SRAM output, the registered read
data, the sum register with the write in flight, and the memory. In the write
cycle the arbiter loads the address register for the next read cycle, with the
north, south and cross sources ahead of the local cell. The local cell can
also lose a free slot, because its other target banks may be busy. Eight
contributions arrive in total, at any source, address and cycle.

A ghost sum per address is increased when a request wins arbitration. Whenever
the pipeline is empty, each address in the memory must equal its ghost sum.
A liveness property requires that every state can reach the state in which all
requests have been added.

The model leaves out the data fields of the accumulator entry, the update
lane's use of the port and the clearing of entries, the other three banks, and
the receive queues behind each source, which are reduced to one waiting
request.

Results
-------

The figures were measured with Rumur 2025.02.02 on two threads.

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Rules fired
     - Time
     - Result
   * - link, 1 credit
     - 1,571,004
     - 9,962,269
     - 47 s
     - no error
   * - link, 2 credits
     - 3,789,108
     - 27,094,525
     - 119 s
     - no error
   * - bank
     - 1,421,250
     - 6,746,500
     - 19 s
     - no error

The whole ``make model`` took 3 min 54 s, compilation included. Two fragments
per class or the north row's fragments would take the link model well past the
300 s limit. An earlier form of the model, in which all four tiles sent
fragments, the end markers' credits also travelled back separately and the
vertical receive queues were kept, had passed 34 million states at 458 s with
one credit and without its invariants when it was stopped.

Decisions
---------

Where the specification does not fix a rule, the models use the following.

* An end marker is a fragment word, so it takes a credit and a receive queue
  entry, and its credit returns when it leaves the queue. In the model this
  credit returns at once, since nothing else follows it in the frame.
* A tile sends its vertical end marker only after the cross end marker has
  been taken from the head of the cross receive queue. At that point every
  fragment ahead of it has gone to a bank or into the vertical transmit queue.
  The arrival of the marker at the queue is not enough (see below).
* Transmit queues and the cross receive queue are first in, first out. A
  relayed fragment at the head of the cross receive queue holds up every entry
  behind it until the vertical transmit queue has room. Relayed and own
  fragments enter the vertical transmit queue in the order they arrive.
* A cell that sends several fragments at once issues only when every
  transmit queue it needs has room for all of them. Because a cell may also
  send a single fragment, the model covers a tile that issues a cell's
  fragments one at a time as well.
* Done is taken as a function of the state, because none of its terms falls
  within a frame.
* A vertical receiver drains into the banks as the message arrives. The time a
  message would spend in the north or south receive queue shows instead as the
  delay of its credit.
* In the bank unit, arbitration takes place in the write cycle and loads the
  address register for the following read cycle. Forwarding compares the
  read slot with the write in flight in the cycle in which the read data is
  registered.

Counterexamples
---------------

Each model was run once with one rule broken, in a copy outside the
repository. Each broken run failed as listed. The traces are from a verifier
on two threads, so the exact order of independent steps can differ from run to
run.

.. list-table::
   :header-rows: 1

   * - Broken rule
     - Report
     - Trace
     - Bench test
   * - Bank unit without forwarding
     - ``every contribution added exactly once`` failed, 2,055 states
     - Three fragments for one address win consecutive slots while the local
       cell waits. Each reads the SRAM before the previous sum is written,
       and the entry ends at 2 where 3 is expected.
     - Fragments from the north, south and cross receive queues and a local
       cell hit one accumulator entry in consecutive slots, and the entry
       matches the reference model.
   * - Vertical end marker sent without waiting for the cross end marker
     - ``fragment after end marker`` or ``done only after every fragment to
       the tile`` failed within 130,000 states, with 1 credit and with 2
     - ``u_tile_0_1`` sends its own north fragment and its north end marker
       before the diagonal fragment of ``u_tile_0_0`` has reached it. The
       diagonal is relayed behind the marker, and ``u_tile_1_1`` can be done
       without it.
     - The last cell of ``u_tile_0_0`` sends a diagonal fragment while
       ``u_tile_0_1`` has already finished its own cells. ``sts_done`` of
       ``u_tile_1_1`` rises only after that fragment is added.
   * - Cross end marker counted as received when it enters the cross receive
       queue
     - No error with 1 credit. ``fragment after end marker`` with 2 credits,
       416,828 states
     - ``u_tile_0_0`` sends a diagonal fragment and then its cross end
       marker, and both wait in the cross receive queue of ``u_tile_0_1``.
       ``u_tile_0_1`` sends its north end marker and relays the diagonal
       after it.
     - No bench run. The race needs a relayed fragment held at the head of
       the cross receive queue, behind a busy north transmitter, while the
       cross end marker arrives, and the bench cannot set that up from the
       ports. The link model at two credits covers it.
   * - A cell that needs two cross entries, with a one-entry transmit queue
     - deadlock, 36 states
     - Each south tile's first cell sends an edge and a diagonal fragment on
       the cross link. It can never issue, and the frame stops.
     - Cell (31, 31) of ``u_tile_0_0`` moves by +1.5 cells a frame on both
       axes, so all four of its targets leave over the cross link. The cell
       issues, and all four contributions are added in ``u_tile_1_1``.

Findings for the specification
------------------------------

Two rules need to be stated exactly in the specification, section Neighbor
links, under Credits and end markers.

The vertical end marker must wait until the cross end marker has been taken
from the head of the cross receive queue, not until it has arrived. With one
credit the two readings agree, because the queue never holds a fragment and
the marker together. With two or more credits, and the design has four, a
relayed fragment can still sit ahead of the marker, and the vertical end
marker would overtake it.

A cell can send up to four fragments on one link. For example, cell (31, 31)
of a west tile moving by +1.5 cells a frame on both axes sends four diagonal
fragments over the cross link. The specification must say how such a cell is
issued. If it waits for room for all of its fragments at once, each transmit
queue must hold at least four entries, because with a shallower queue the cell
never issues, as the last counterexample shows on a smaller scale. If the
fragments enter the queues one at a time, as in the tile RTL, any depth works.
