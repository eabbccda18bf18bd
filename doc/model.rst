Protocol models
===============

We check the spine protocol with two small Murphi models run by rumur. Both use
two inputs, two outputs and a discard sink for frames whose route is invalid,
which is the smallest switch in which two requests can collide. Frames are one
or two words long, and every slot that empties is cleared to undefined so that
idle contents do not multiply the states. Words carry no payload. A word is
identified by its source, destination, index and ``last`` bit, which is enough
to check routing, order and frame boundaries.

``model/lsw_messages.m`` follows the messages between the partitions and the
spine in any interleaving. ``model/lsw_arbiter.m`` steps the arbiters and the
pop pipeline once per core cycle. ``make -C model`` builds both verifiers in
``build/model`` with ``cc -O2 -mcx16 -pthread``, runs them on four threads, and
fails on an error, on a run longer than five minutes or on a missing summary.

Results
-------

===================  ==========  ===========  ============  =================
model                state bits  states       rules fired   time, 4 threads
===================  ==========  ===========  ============  =================
``lsw_messages.m``   254         11,082,312   64,154,264    140 s
``lsw_arbiter.m``    228         2,060,366    21,084,888    84 s
===================  ==========  ===========  ============  =================

Neither model finds an error. Both check the same four properties:

- Ownership. A word is never written into an occupied egress slot, the credit
  counter stays between 0 and the buffer size, credits plus words held or in
  flight toward an output always equal the buffer size, and a descriptor never
  arrives at a full spine queue.
- Data. Each word leaving a sink is the word its input read for that pop, from
  the head frame, and it reaches the output its route names. A pop that finds
  no described frame, or whose ``last`` disagrees with the frame, is an error.
- Order. At each sink the frames are whole and their words run in order. In the
  message model two traced frames of one input and destination must leave in
  arrival order, which covers every pair because the traced pair is chosen
  freely.
- Deadlock. Whenever frames, words, an outstanding XOFF or a pause are present,
  some step of the switch can be taken or a pause that is able to end can end.
  Far-end words and a new XOFF do not count as progress.

We wrote the deadlock check as an invariant. Rumur's liveness check was tried
first: on an 11-million-state version its exploration ended after 111 s, and
the liveness pass after it was still running at 300 s.

Message model
-------------

The input partition sends one descriptor per committed frame while its count of
outstanding descriptors is below the spine queue depth, and frees one when it
serves the last pop of a frame. Each arbiter grants whole frames in round-robin
order among inputs whose head descriptor routes to it, and pops while it holds a
credit and its output is not paused. An input taken by one arbiter is not
offered to another until its last pop. The input reads the word and the
crossbar passes it on in the order of the pops. The transmit framer sends words
while not paused and returns one credit per word. ``egr_wake`` is counted at
the egress side from the grant until the frame's last word is written, and a
word that finds the gate closed (no wake and an empty buffer) is an error.

Port 0 runs the receive flow control with a four-word ingress FIFO:

=====  =====  ==============================================
name   value  rule
=====  =====  ==============================================
DEPTH  4      FIFO words
S      1      words the far end may send after our XOFF
H      3      XOFF when committed and partial words reach H
L      1      XON when XOFF is outstanding and committed < L
=====  =====  ==============================================

This meets L + longest frame + S <= DEPTH with frames of two words. Port 0's
far end is a switch like ours. It may raise XOFF at any time, but while it sees
our XOFF it cannot drain and holds its own XOFF, so both ends pause each other.
Our NFC blocks go out during a pause, because the lane transmitter sends them
whatever the pause. Port 1's far end may
raise and end its XOFF at any time.

The model was cut down to finish in time, and leaves out:

- data toward output 0, which carries only the pause loop of port 0,
- frames from port 0 back to output 0 (see the U-turn case below),
- two-word frames on port 1, whose far end also waits for room instead of
  running the XOFF loop,
- more than one pop in flight per input, and a delay on credits and
  ``egr_wake``, which arrive with the word read and the grant (the arbiter
  model covers both in cycles),
- frames with a bad CRC, the drop queue in front of the FIFO, and the queue and
  row FIFO marks of the XOFF rule,
- timed pauses, resets, loss of lock and the discard of frames to a dead link.

Arbiter model
-------------

One rule firing is one core cycle. In each cycle an input may send a descriptor
pulse, which reaches the spine queue a cycle later, and the far end of output 1
may change its pause, which the arbiter sees through the ``nfc_pause`` register
a cycle later and which masks grant and pop in the cycle it is seen. The credit
check, the grant and the first pop fall in one cycle. A locked arbiter issues
one pop per cycle while it holds a credit and is not paused. A pop issued in
cycle t reaches the crossbar select in cycle t + 3, the word is in the
``egr_data`` register a cycle later and is written into the egress buffer the
cycle after. The design's delay is 5 cycles, and the model's 3 keeps the same
hazards with fewer stages. The framer sends one word per cycle when not paused,
and its credit reaches the counter one cycle later. ``egr_wake`` is raised with
the grant and held until the frame's last word has been written. The gate of an
output is closed in a cycle that starts with no wake and an empty buffer, and a
word reaching the egress write then is an error. The crossbar also checks that
the selected input presents a word and that no word is left unselected.

Sizes are cut to two-deep descriptor queues (twelve in the design) and a
two-word egress buffer with two credits (64). To finish in time, output 0 is
never paused and takes one-word frames from input 0, and input 1 sends one-word
frames to output 1 or the discard sink. Output 1 receives one- and two-word
frames from both inputs. The model leaves out the ingress FIFO, the NFC blocks
and everything the message model leaves out besides.

Counterexamples
---------------

Each case below was an error trace. The first two came from early versions of
the models. The others are planted one-line faults, kept out of the repository
because rumur has no preprocessor switch. Each is given with the change that
plants it, the error, and the rule and bench case it becomes.

=====  ===================================================  ==========================================  ==========  ======
case   fault                                                error                                       states      time
=====  ===================================================  ==========================================  ==========  ======
C1     crossbar takes words as each input delivers them     frames interleaved at output                11,019,209  95 s
C2     input freed for other arbiters in its last pop       two pops to one input                       58,668      2 s
C3     pop without the credit check                         out-of-range write into ``credits``         7,548       < 1 s
C4     ``egr_wake`` dropped at the last pop                 word at a closed clock gate                 3,648       < 1 s
C5     NFC blocks held back while paused                    invariant "no deadlock" failed              534,057     5 s
C6     XON on committed and partial words                   invariant "no deadlock" failed              107,939     1 s
C7     next descriptor offered before the last pop          word sent to an output it is not routed to  10,723      < 1 s
C8     port 0 frames routed back to output 0                invariant "no deadlock" failed              9,508       < 1 s
=====  ===================================================  ==========================================  ==========  ======

C1. With each input's words on a path of their own delay, a one-word frame
from input 0 reached output 1 in the middle of a two-word frame from input 1.
Rule: the delay from pop to crossbar select is the same fixed number of cycles
for every input, so a repeater station is added on every input path or on none.
Bench case: inputs 0 and 1 send alternating one- and two-word frames to one
output at full rate, and the bench checks that every frame leaves whole and that
each input's frames leave in order.

C2 and C7. If the busy flag of an input falls in the cycle of its last pop,
another arbiter grants the input's next frame in the same cycle and two pops
reach one input. Without the flag, a second arbiter pops the input's next frame
while the first frame is still being read. Rule: an input whose last pop issues
in cycle t is offered to the arbiters from cycle t + 1. Bench case: input 0
sends a one-word frame to output 1 followed at once by a frame to output 2, and
the bench asserts that ``ing_pop`` to an input never comes from two arbiters in
one cycle and that both frames arrive whole.

C3. Plant: drop ``credits[o] > 0`` from the pop condition in the arbiter model.
The counter goes below zero before the egress buffer overflows. Rule: a pop is
issued only in a cycle that reads a credit, and the counter is written by pops
and returns in the same cycle without loss. Bench case: output 1 is held by
XOFF while two inputs send two-word and 64-word frames to it, then XON; the
egress level never exceeds 64 and the counter is back at 64 when traffic stops.

C4. Plant: lower ``egr_wake`` with the last pop instead of the last write. The
last word of a frame reaches the egress write after the framer has emptied the
buffer. Rule: ``egr_wake`` is held from the grant until the frame's last word is
in the egress buffer. Bench case: a port idle long enough for its root gate to
close receives one-word frames and two-word frames from another port, at the
RTL and at both netlists, and every word is written and every credit returns.

C5. Plant: send our NFC block only when ``nfc_pause`` is low. Both ends of port
0 pause each other, our FIFO drains, and the XON waits behind the far end's
pause for ever. Rule: NFC blocks are sent while the port is paused itself
(the lane transmitter sends them, not the paused framer). Bench case: the far end of a port sends XOFF and keeps it until it
receives our XON, while traffic into that port raises our XOFF; the bench checks
that our XON leaves during the pause and that traffic resumes on both sides.

C6. Plant: count the partial frame in the XON test. A frame partly received
when the far end stops can never commit, the committed frames drain, and XON is
never sent. This is the hang of finding R4 in the design review.
Rule: XON counts committed words only, XOFF counts committed and partial words,
and L + longest frame + S <= DEPTH. Bench case: an output is paused while two
inputs send 2,048-byte frames, and the far end stops in the middle of a frame
after our XOFF; XON must follow once the committed words fall below L.

C8. Plant: let port 0 route frames to output 0. Our XOFF to port 0's far end
waits for a frame that waits for output 0, which the far end pauses until it
sees our XON. No rule inside the switch breaks this loop. Rule for the
specification: a far end that holds XOFF until it sees ours must not receive
frames that arrived from it, so routes must not close a loop of pauses through
a far end. This is a system constraint on the route table, and there is no
bench case for it.

The benches cover these cases as follows. C3, C5 and C6 are covered by
``loden_lsw_tb +test=arbitration`` and ``+test=xoff`` and by ``lsw_port_tb
+test=nfc_rx`` and ``+test=nfc_tx``. C4 is covered at RTL by ``+test=idle_gate``
and ``lsw_port_tb +test=sleep``, which the sign-off command also runs on both
netlists of each level. C1, C2 and C7 are
covered by ``loden_lsw_tb +test=spine_order``. For C1, seven inputs send
alternating one- and two-word frames to output 0, and then seven to output 5, at
sizes that XOFF keeps lossless. For C2 and C7, each input sends pairs of frames
to two outputs, first behind a timed pause of the first output, so that the
second output is free to grant as the first frame's last pop issues, and then
with no pause. The bench sees only the pins, so it cannot watch ``ing_pop`` for
pops from two arbiters in one cycle as the model does. It checks what such a pop
would spoil instead: every frame arrives whole at the output that its route
names, each input's frames to one output arrive in order, and the counters
agree.

Decisions for the specification
-------------------------------

- The far end ends its XOFF by itself, except a far end that depends on our XON,
  and it sends at most S words after our XOFF is raised.
- The grant needs a credit and no pause, and makes the first pop in its own
  cycle. A registered ``nfc_pause`` masks grant and pop in the cycle it is seen.
- ``egr_wake`` must reach the destination no later than the first word, which
  the message model assumes and the arbiter model checks cycle by cycle.
- An input is busy from its grant to the cycle after its last pop, and the
  partition frees a descriptor only when it serves that pop.
- Progress is defined as a switch step or the end of a pause that can end. A
  pause held by a far end that never ends it is outside the switch's guarantee.
