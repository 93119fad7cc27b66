Crombec-CSI interface
=====================

Crombec-CSI takes channel estimates, configuration and occasion headers on
one 128-bit AXI4-Stream on the west edge, and sends one report packet per
occasion on a 64-bit AXI4-Stream on the east edge. There is no register bus.
Everything here is seen at the ports, and the testbench checks it from this
document and the reference model.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     - north
     - the only clock, 983.04 MHz in functional mode (1228.8 MHz in
       release 3.0's speed grade), 100 MHz in scan shift
   * - ``rst_n``
     - in
     - 1
     - south
     - synchronous reset, active low
   * - ``s_axis_tdata``
     - in
     - 128
     - west
     - channel beat, configuration words or header
   * - ``s_axis_tuser``
     - in
     - 12
     - west
     - beat type, port and subband
   * - ``s_axis_tlast``
     - in
     - 1
     - west
     - last beat of a configuration packet
   * - ``s_axis_tvalid``
     - in
     - 1
     - west
     - AXI4-Stream valid
   * - ``s_axis_tready``
     - out
     - 1
     - west
     - AXI4-Stream ready, from a register
   * - ``m_axis_tdata``
     - out
     - 64
     - east
     - report beat, from a register
   * - ``m_axis_tlast``
     - out
     - 1
     - east
     - last beat of a report, from a register
   * - ``m_axis_tvalid``
     - out
     - 1
     - east
     - AXI4-Stream valid, from a register
   * - ``m_axis_tready``
     - in
     - 1
     - east
     - AXI4-Stream ready
   * - ``scan_en``
     - in
     - 1
     - north
     - scan shift enable; also the clock gates' test enable
   * - ``scan_in``
     - in
     - 8
     - north
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - south
     - scan chain outputs (low in the RTL, which has no chains)

``scan_en`` must be low in functional operation. Both streams follow AXI4-Stream:
a beat transfers at a rising edge where valid and ready are both high, and a
source never drops valid or changes data before its beat transfers.
``m_axis_tvalid`` never depends on ``m_axis_tready`` within a cycle, and no
path runs from an input port to an output port without a register.

Input stream
------------

.. list-table:: ``s_axis_tuser``
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 3:0
     - subband
     - channel beats only
   * - 8:4
     - port
     - channel beats only
   * - 9
     - reserved
     - ignored
   * - 11:10
     - type
     - 0 channel, 1 configuration, 2 header, 3 reserved

A channel beat holds one port on four Rx antennas for one subband: Rx *r*
has I in ``tdata[32r+15:32r]`` and Q in ``tdata[32r+31:32r+16]``, both
16-bit two's complement. A configuration beat holds two 64-bit descriptor
words, the even one in ``tdata[63:0]``. A header holds the 16-bit occasion
number in ``tdata[15:0]``. ``tlast`` is read on configuration beats only.
Channel beats, headers and reserved beats are taken one per cycle while
nothing ahead of them waits.

A beat of reserved type is accepted and discarded, whatever its ``tdata``,
``tlast`` and ``tuser[9:0]``. It is not counted, does not end a
configuration packet or an occasion, and is not held while an occasion is
processed, although it waits behind a channel beat or header that is.
Release 2.1 reports it in bit 37 of the next report header (see Report),
since such a beat means that the channel estimator is misconfigured.

Occasions
---------

An occasion is opened by a header and consists of 512 channel beats in
subband-major order: beat *n* (0 to 511) is expected to carry subband
n div 32 and port n mod 32.

* Every channel beat of an open occasion is counted and written at the
  address its ``tuser`` names. A beat whose address differs from the
  expected one (out of order or duplicated) sets the order-error flag.
* The occasion ends at its 512th beat, or early at the next header. An early
  header sets the early-header flag, ends the open occasion, and then opens a
  new one.
* An occasion with the order-error or early-header flag, or with no valid
  configuration (see Configuration), gives a report of one header beat with
  the flags and nothing else. So does a clean occasion whose configuration
  has no candidates (both counts zero).
* Processing of a clean occasion starts at its 512th beat. From the ending
  beat of every occasion, header-only ones included, channel beats and
  headers are held off until the last beat of its report has transferred,
  and at most two of them are taken (into the beat register and the skid
  buffer) before ``s_axis_tready`` falls. Configuration beats ahead of them
  still flow.
* Only a header opens an occasion. Channel beats that arrive while no
  occasion is open (after reset, after an occasion has ended, or a 513th
  beat) are accepted and discarded, without being counted, written or
  reported.

Configuration
-------------

A configuration packet is 32 beats ending with ``tlast``. Beat *j* carries
descriptor words 2j and 2j + 1, which are written to the shadow descriptor
bank. The bank layout is given in the specification, Descriptor bank.

* The first beat of every packet clears the pending mark. A packet of
  exactly 32 beats sets it at its last beat.
* A packet of another length is dropped: it sets the configuration-error flag
  of the next report and leaves the pending mark clear. Beats past the 32nd
  are not written. A channel beat or header that arrives before ``tlast``
  ends the packet as short. So a bad packet also cancels an earlier complete
  one that no header has taken yet, and the next header finds no pending
  bank.
* A header swaps the banks only if a bank is pending, and then clears the
  mark. The new active bank is valid from then on. A repeated occasion without
  a new packet reuses its configuration.
* Configuration words wait in a write buffer and reach the descriptor memory
  in cycles that processing leaves free, so configuration traffic never
  moves the schedule. The buffer holds four words (two beats). While it is
  full the next configuration beat waits in the beat register and
  ``s_axis_tready`` is low, so no word is lost and no beat is taken behind
  it. A header is taken only once the buffer is empty, so a swap always
  sees the whole packet.

A packet may arrive at any time, during processing included. It never
changes the occasion in progress, which reads only the active bank.

Report
------

Each occasion gives one report packet. The first beat is the header. For
each hypothesis in order, a rank-1 block follows if the rank-1 count is not
zero, and then a rank-2 block if the rank-2 count is not zero. ``tlast`` is
set on the last beat of the packet.

.. list-table:: Header beat
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - occasion number
   * - 18:16
     - hypothesis count minus one
   * - 20:19
     - co-user count
   * - 24:21
     - rank-1 count (0 to 8)
   * - 28:25
     - rank-2 count (0 to 8)
   * - 32
     - header only (no blocks follow)
   * - 33
     - order error
   * - 34
     - early header
   * - 35
     - configuration error since the previous report
   * - 36
     - no valid configuration
   * - 37
     - reserved-type beat since the previous report (release 2.1; zero
       before)
   * - 63:38
     - zero

In a header-only report bits 28:16 are zero.

Bits 35 and 37 follow the order of beats on the input stream. An occasion
ends at its ending beat, which is its 512th channel beat or the header that
ends it early, and each flag covers the beats from the previous occasion's
ending beat (or from reset) up to this one:

* Bit 35 is set when a configuration packet ended badly before the ending
  beat. A packet cut short by the ending beat itself is included. A packet
  whose last beat comes after the ending beat, even right after it, is
  reported with the next occasion.
* Bit 37 is set when a beat of reserved type was accepted after the
  previous occasion's ending beat and before this one. A beat that waits in
  the input behind a held header counts after that header, so it belongs to
  the occasion that the header opens.

Header-only reports carry both bits. Each packet and beat is reported once,
and reset clears both flags. The flags of a report that reset cuts off, or
that never starts, are not carried into a later report.

Releases 1.0 to 2.0 break the rule for bit 35 in one case. For a processed
occasion they sample the flag again three cycles after its end is decoded
and clear it there, so a packet that ends badly within those three cycles
is reported with the earlier occasion and missing from the next report.
With beats back to back these are the packets whose last beat comes 1 to 3
beats after the 512th beat. Release 2.1 fixes this.

.. list-table:: Block header beat
   :header-rows: 1

   * - Bits
     - Field
   * - 2:0
     - hypothesis
   * - 3
     - rank minus one
   * - 6:4
     - best candidate's list position
   * - 20:7
     - its metric
   * - 21
     - a pivot of this hypothesis was floored
   * - 22
     - a factor of this hypothesis saturated (release 1.1; zero in release 1.0)
   * - 63:23
     - zero

Bit 22 is set when an entry of L or L\ :sup:`-1` of the hypothesis saturated
in any of its subbands, as the specification defines it (Phase C). The codes
of that subband are then unreliable, and a scheduler should not rank the
hypothesis on them. A clear bit does not bound the error (specification,
Numerical range). Both block headers of a hypothesis carry the same bit, and
it does not depend on earlier occasions. Release 1.0 sends zero.

The code beats follow the block header: four codes per beat, code *n* of the
beat in bits 16n+8:16n (bits 16n+15:16n+9 zero). A rank-1 block has four
code beats, for subbands 0 to 15. A rank-2 block has eight, for subbands 0
to 15 with layer 0 before layer 1 in each subband. A block with no
candidates is not sent. The arithmetic of codes and metrics is given in the
specification, SINR and codes.

A hypothesis's block leaves as soon as its search ends. Back-pressure
lengthens the latency by at most the number of cycles in which
``m_axis_tvalid`` is high and ``m_axis_tready`` low. A header-only report
has no Schedule figure, and leaves a few cycles after its ending beat, or
after the report ahead of it when that ends later. The report latency of
a configuration is given in the specification, Schedule, and is the same on
every run of that configuration.

Reset
-----

Reset acts on the whole block, which has one clock domain. Let E0 be the
first rising edge at which ``rst_n`` is sampled low.

* A transfer that completes at E0 completes on the stream as usual. An input
  beat taken at E0 is discarded.
* After E0, ``s_axis_tready`` and ``m_axis_tvalid`` are low until reset
  ends. A report cut off by reset ends without ``tlast``, and its remaining
  beats are never sent, so the UCI multiplexer must share this reset.
* Reset ends at the first rising edge E1 at which ``rst_n`` is sampled high.
  ``s_axis_tready`` rises at or before the fourth rising edge after E1, and
  the block then accepts beats as after power-up.
* Reset returns the block to no open occasion, no configuration packet in
  progress, no pending or valid descriptor bank (so a configuration is needed
  before the next occasion is processed), active bank 0, and no error or
  reserved-beat flags.
  Memory contents are not cleared.
* ``rst_n`` must be low for at least 8 consecutive rising edges.

Order and conflicts
-------------------

* The descriptor memory has one port, which processing owns. Configuration
  words are written when processing leaves it free, and processing never
  reads the shadow bank, so the outcome does not depend on when a packet
  arrives.
* Two beats for one port-channel address in one occasion: the later one is
  stored, and the occasion reports an order error without processing.
* A header during processing waits in the input until the report has
  left. A header between two configuration beats ends the packet as short.
* A report stall longer than a hypothesis's search holds processing at the
  next hypothesis boundary. Results are never lost or mixed, and only the
  report timing changes.
