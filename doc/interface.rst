Lyskamm-ISP interface
=====================

Lyskamm-ISP takes two raw pixel streams on AXI4-Stream, runs each through a chain of
units that the configuration maps onto a crossbar, and returns each as RGB on
AXI4-Stream. This note gives what is seen at the ports and in the registers, and is
written to be verified from. The floorplan, clocking and budgets are in the plan.

Everything below runs on ``clk``. A cycle is one rising edge of ``clk``. Every
register in the block is reset synchronously.

Top-level ports
---------------

====================  ===  =====  ====  ==========================================
port                  dir  width  edge  meaning
====================  ===  =====  ====  ==========================================
clk                   in   1      west  the only clock
rst_n                 in   1      west  reset, active low, synchronized inside
s_axisN_tdata         in   16     west  raw sample, or a configuration word
s_axisN_tvalid        in   1      west  beat valid
s_axisN_tlast         in   1      west  last beat of a line or of a packet
s_axisN_tuser         in   2      west  bit 0 frame start, bit 1 configuration beat
s_axisN_tready        out  1      west  the input stage takes the beat
m_axisN_tdata         out  48     east  R in bits 15:0, G in 31:16, B in 47:32
m_axisN_tvalid        out  1      east  beat valid
m_axisN_tlast         out  1      east  last pixel of a line
m_axisN_tuser         out  1      east  first pixel of a frame
m_axisN_tready        in   1      east  the receiver takes the beat
err_format            out  2      east  bit N for stream N, sticky
err_overflow          out  2      east  bit N for stream N, sticky
scan_en               in   1      west  scan shift enable
scan_in               in   16     west  scan chain inputs
scan_out              out  16     east  scan chain outputs
====================  ===  =====  ====  ==========================================

N is 0 or 1. A transfer happens in a cycle in which tvalid and tready are both high.
The scan ports are driven low and left unread in the RTL; the layout stitches them.

The tile, ``isp_tile``, is a hardened partition with these ports, all facing the
spine. Every link, configuration and reset port is registered inside the tile.
``scan_in`` and ``scan_out`` are the ends of the tile's four chains.

================  ===  =====  ==============================================
port              dir  width  meaning
================  ===  =====  ==============================================
clk               in   1      clock
rst_n             in   1      reset from the top's reset pipeline, active low
link_in_data      in   80     crossbar register, data
link_in_valid     in   1      crossbar register, valid
link_in_tag       in   1      crossbar register, stream tag
link_out_data     out  80     tile output register, data
link_out_valid    out  1      tile output register, valid
link_out_tag      out  1      tile output register, stream tag
cfg_valid         in   1      write strobe for this tile
cfg_apply         in   1      apply command, to every unit
cfg_stream        in   1      stream of the write or apply
cfg_addr          in   8      register address
cfg_data          in   16     write data
scan_en           in   1      scan shift enable
scan_in           in   4      scan chain inputs
scan_out          out  4      scan chain outputs
================  ===  =====  ==============================================

Geometry writes (unit 48) reach every tile with ``cfg_valid`` high and address
128 + register. Writes to the tile's own unit reach it only for registers under 128.

At the tile's pins, link, configuration and reset inputs arrive 300 ps after the
mean clock arrival, and link outputs are due 400 ps before the next one, each with a
BUFx4_ASAP7_75t_L driver and a 4 fF load. The plan derives these from the hop.

Port budgets count from the mean clock arrival at the port registers. The driver and load at each port are
the ones that sign-off uses:

=================================  =====================  ===========  ==========
ports                              driver                 input delay  load
=================================  =====================  ===========  ==========
s_axisN_* inputs                   BUFx4_ASAP7_75t_L      270 ps       --
s_axisN_tready                     --                     270 ps out   4 fF
m_axisN_* outputs, err_*           --                     300 ps out   4 fF
m_axisN_tready                     BUFx4_ASAP7_75t_L      300 ps       --
clk                                BUFx4_ASAP7_75t_L      clock        --
rst_n, scan_en, scan_in            BUFx4_ASAP7_75t_L      270 ps       --
scan_out                           --                     270 ps out   4 fF
=================================  =====================  ===========  ==========

Streams and slots
-----------------

Each stream moves at most one pixel every two cycles. The cycles are numbered from
the first cycle after reset. Every unit output register (input stage, line-buffer
channel, tile) holds stream 0 in even cycles and stream 1 in odd cycles, a crossbar
register holds stream 0 in odd cycles, and every unit input register holds stream 0
in even cycles. Each unit keeps its own cycle parity from the common reset.

At a tile's pins, where ``rst_n`` is registered once more inside the tile, cycle 0 is
the second cycle after the first rising edge that samples ``rst_n`` high. In cycle 0
the tile's input and output registers hold stream 0 and ``link_out_tag`` is 0. The
tag is not defined while the tile is in reset.

A link is 82 bits:

=========  =====  ===================================================
bits       name   meaning
=========  =====  ===================================================
79:0       data   five 16-bit samples, sample j in bits 16j+15:16j
80         valid  the pixel is valid
81         tag    the stream that the register holds in this cycle
=========  =====  ===================================================

Every source drives ``tag`` with its slot, valid or not. Every link input asserts that
a valid pixel's tag equals the slot that its input register holds.

The crossbar has ``NUM_TILES + 4`` sources and as many destinations:

=================  =======================  ============================
index              source                   destination
=================  =======================  ============================
0 to NUM_TILES-1   tile output              tile input
NUM_TILES + c      line-buffer channel c    line-buffer channel c
NUM_TILES + 2 + N  input stage N            output stage N
=================  =======================  ============================

A destination takes, in stream N's slot, the source named by its stream N select.
A disabled select gives a pixel with valid low. A source that carries nothing of
stream N in that slot gives valid low as well. A source may feed several
destinations.

Latencies, counted between registers that hold the same stream:

=====================================================  ========
path                                                   cycles
=====================================================  ========
source output register to destination input register   2
tile input register to tile output register            16
channel input register to channel output register      8
=====================================================  ========

So a hop is three registers: output register, crossbar register, input register.

Reset
-----

``rst_n`` passes a two-flop synchronizer. The synchronized reset is stretched so that
it is asserted for at least 16 cycles, and then reaches every unit through the same
number of register stages. Every unit therefore leaves reset in the same cycle.

Let cycle 0 be the cycle after the first rising edge at which ``rst_n`` is sampled
high. ``s_axisN_tready`` is low up to and including cycle 21, and may be high from
cycle 22 on. A beat offered in cycle 22 is taken. The reset takes seven edges to
reach the units. Counting the cycle after the first edge that samples ``rst_n`` low as
cycle 1, the block runs on through cycle 7, and its outputs are low from cycle 8. A
beat taken in those seven cycles is discarded by the reset. Every reset, not only the
one at power-up, must therefore sample ``rst_n`` low on at least seven edges. After a
shorter reset of N low edges, ``s_axisN_tready`` can be high in cycles 0 to 6 - N,
and the beats taken then are discarded. A reset that begins before cycle 22 of the one
before prolongs it, and ``s_axisN_tready`` is then low up to and including cycle 21
after the last release. While any unit is in reset, ``s_axisN_tready``,
``m_axisN_tvalid``, ``err_format`` and ``err_overflow`` are low. Reset returns
every register to the value given below, frees both line-buffer channels and
discards every pixel in flight. After reset each input stage drops pixel beats until
a frame start. A reset of one stream alone does not exist: there is one reset for
the block.

Input stage
-----------

Each stream has a four-entry input FIFO. ``s_axisN_tready`` comes from a register,
so it is decided a cycle ahead: it is high when the block is out of reset, no frame
start is held at the head of the FIFO, and the FIFO would hold fewer than four
beats even if the beat offered in the cycle before were taken. It can therefore
fall one cycle early when the FIFO holds three beats and the sender idles.

The input stage takes at most one beat from the FIFO in each of its stream's slots.
A beat with ``tuser[1]`` high is a configuration beat and goes to the configuration
decoder. It uses a slot but never enters the pixel path. Any other beat is a pixel.

The stage counts columns and rows against the stream's active WIDTH and HEIGHT and
always sends exactly WIDTH x HEIGHT pixels a frame, whatever arrives:

==========================================  ==========================================
what arrives                                what is sent
==========================================  ==========================================
tlast on the pixel of column WIDTH-1        the line as it is
tlast on an earlier column (short line)     the line, then the last sample repeated to
                                            column WIDTH-1; err_format is set
no tlast on column WIDTH-1 (long line)      columns 0 to WIDTH-1; later beats up to and
                                            including the one with tlast are dropped;
                                            err_format is set
frame start before row HEIGHT-1 ends        the current frame is completed with the last
(missing rows)                              sample repeated; err_format is set; the frame
                                            start is then handled as below
pixels after row HEIGHT-1, no frame start   dropped until a frame start; err_format is set
pixels after reset, no frame start yet      dropped; no error
frame start on a pixel beat                 handled as below
==========================================  ==========================================

Padding repeats the last sample sent, which after a long line is the one in column
WIDTH-1. A frame start among a long line's dropped beats is taken as a frame start.
Padding pixels go out one per slot of the stream while the FIFO is not read.

The input stage drives its sample in link sample 0 and zeros in samples 1 to 4. A
line-buffer channel stores link sample 0 of the pixels it takes.

A frame start beat waits at the head of the FIFO until three things have happened:
the previous frame's last pixel has been sent (or padded), the DRAIN slots in force
during that frame have passed since then, and the apply command for the stream has reached every unit.
Once the drain has run out, the stage issues the apply: it is in the decoder's
output register in a cycle a of the other stream's slot, and pixel (0, 0) is in the
stage's output register in cycle a+5, a slot of its own stream. After reset there is no previous frame,
so the first frame start waits only for the apply. A frame start that waits only for
its apply and is taken at the port in cycle p has its apply in cycle a = p + 4 or
p + 5. Of two such frame starts the earlier one is therefore applied first, and of two
taken in the same cycle either may be applied first.

The vertical blanking that a stream needs is therefore DRAIN slots plus four slots
between the last pixel of one frame and the frame start of the next, so pixel (0, 0)
of the next frame leaves the input stage DRAIN + 4 slots after the last pixel of the
frame before. A sensor with less blanking sees ``tready`` low.

Configuration
-------------

A configuration packet is a run of configuration beats that ends with ``tlast``. Pixel
beats between its beats do not end a packet. Its first word is a header, and the
words after it are written to consecutive registers of the unit that the header
names:

===========  ========================
header bits  meaning
===========  ========================
15:8         unit
7:0          first register
===========  ========================

================  ============================================
unit              registers
================  ============================================
0 to NUM_TILES-1  tile
16 and 17         line-buffer channel 0 and 1
32                crossbar selects
48                stream geometry, seen by every unit
================  ============================================

Writes to any other unit or register are ignored, and so are the words of a
packet that run past register 255. Bits outside a register's fields are ignored. A
select that names a source beyond NUM_TILES + 3 carries nothing. A packet writes the
pending registers of the stream that it arrived on. The decoder sends writes and apply
commands in order, one a cycle, on a pipelined broadcast bus, four cycles deep to
every unit, so an
apply can never overtake a write issued before it. At its stream's apply, every unit
copies that stream's pending registers to its active registers in the same cycle,
resets its column and row counts for the stream, and clears the stream's
``err_format`` and ``err_overflow``. An error raised in the same cycle or later stays
set.

Stream geometry, unit 48 (one set a stream):

========  ======  ===========  =============================================
register  name    reset        meaning
========  ======  ===========  =============================================
0         WIDTH   8            pixels a line, even, 8 to 4096
1         HEIGHT  4            lines a frame, even, 4 to 4096
2         DRAIN   0            slots to wait after a frame, 0 to 65535
========  ======  ===========  =============================================

WIDTH and HEIGHT are written as 16-bit words. A write of WIDTH or HEIGHT outside
its range, or odd, is refused: the pending value stays as it was, err_format is set
at once, and it is set again at the stream's next apply. The output compressor codes
2 x 2 blocks, so the geometry must be even. Odd values are refused from release 1.3
on; releases 1.0 to 1.2 take them. The tiles keep their own range check, and since
the top forwards no refused value to them, an odd value never reaches a tile.
DRAIN must cover every branch that the stream's selects form from its input stage,
and the longest branch counts. A branch runs from the input stage's last pixel of a
frame to that pixel's arrival at the output stage, or at the output register of the
branch's last unit where the branch does not reach the output stage. Its length is
its hop and unit latencies in slots, two rows of WIDTH for each line-buffer channel
in it, two slots for each 5x5 tile and one for each 3x3 tile.

The two streams' applies never share a cycle, since each is issued in the other
stream's slot.

Crossbar, unit 32: register d is the select of destination d for the writing stream.
Bit 4 enables it and bits 3:0 name the source. Reset: 0 (disabled).

Line-buffer channel, units 16 and 17: register 0 (BIND), bit 0, reset 0. A 1 asks
for the channel, a 0 gives it up. Ownership changes only at an apply, in bus order. At
stream N's apply:

=========================  ==============  =================================
channel owner before       BIND of N       result
=========================  ==============  =================================
free                       1               N owns the channel
N                          1               no change
other stream               1               refused; err_format of N is set
N                          0               the channel is freed
free or other stream       0               no change
=========================  ==============  =================================

A refused binding leaves the owner untouched, and the error set by it survives the
clear at that frame start. When both streams ask for a free channel, the first apply
in bus order takes it. A BIND of 1 that is refused stays pending and is
refused again, with err_format set again, at every later apply of the stream, until
the owner frees the channel or the stream writes BIND 0.

Tile registers, units 0 to NUM_TILES-1, one set for each stream:

===========  ======  ======  ==============================================
register     name    reset   meaning
===========  ======  ======  ==============================================
0            MODE    0       1:0 window, 3:2 MAC, 6:4 ALU operation,
                             7 lookup enable
1, 2, 3      SHIFT   0       4:0 rounding shift of MAC output 0, 1, 2
4            ALU_A   0       first ALU operand
5            ALU_B   0       second ALU operand
6            FORMAT  0x3E4   9:0 output sample select, 2 bits a position
16 to 51     COEF    0       bank b, lane i at 16 + 9b + i:
                             11:0 coefficient, 13:12 output number
64 to 96     KNOT    0       lookup knot k at 64 + k, 16 bits
===========  ======  ======  ==============================================

Tile function
-------------

A tile is a fixed chain: input register, window, MAC, ALU, lookup, output format,
output register. Every setting gives the same 16-cycle latency. The tile counts its
input pixels of each stream as columns and rows against WIDTH and HEIGHT.

Settings marked reserved give unspecified results, so a stream must never run them.
From release 1.3 on, a MODE write whose window or MAC setting is 3 is refused: that
stream's pending MODE keeps its value, the other stream's is untouched, and no error
flag is set. Releases 1.0 to 1.2 take such a write. The kernel setting with the
window off is still taken and stays reserved. Window. MODE[1:0] is 0 (off), 1 (3x3)
or 2 (5x5), and 3 is reserved. Each stream has its own 5x5 array
of 16-bit samples, which shifts in the five samples of each valid pixel of that
stream as a new column. Let W[j][k] be the sample in row j (link sample j) and
column k, with column 2 the centre in 5x5 mode. With the window off, the centre
column is the input pixel itself and the output pixel n is input pixel n. In 5x5
mode, the arrival of column x gives the output of centre column x-2; in 3x3 mode,
x-1. In 5x5 mode the arrivals of columns 0 and 1 give the last two centres of the
line before, and in 3x3 mode column 0 gives the last one. In row 0 they give
nothing. After the last column of a frame, a 5x5
tile makes two shifts of its own in its stream's next two slots, and a 3x3 tile one,
so that every frame leaves whole. A pixel that arrives in one of those slots is
dropped, since the drain rule below keeps them free. Columns outside the line are reflected about the
edge sample: column -1 is column 1, column -2 is column 2, column WIDTH is column
WIDTH-2 and column WIDTH+1 is column WIDTH-3. This keeps the Bayer phase at the
edges.

Let C be the centre column's five samples. The bank b is 2 x (row parity) + (column
parity) of the centre pixel.

MAC. MODE[3:2] is 0 (bypass), 1 (kernel) or 2 (matrix), and 3 is reserved, as is
the kernel setting with the window off. Lane i (0 to 8) takes an
unsigned operand:

==============  ===========================================================
setting         operand of lane i, with a = i / 3 and b = i mod 3
==============  ===========================================================
kernel, 5x5     sum of the distinct samples W[2 +- a][2 +- b] (1, 2 or 4)
kernel, 3x3     W[1 + a][1 + b] of the 3x3 window centred on the centre
                pixel, rows 1 to 3 of the link
matrix          C[i mod 3]
==============  ===========================================================

Each lane multiplies its operand by its bank's signed 12-bit coefficient (10 fraction
bits). MAC output o (0 to 2) is the exact sum, in 34 bits, of the products of the
lanes whose output number is o; output number 3 leaves the lane out. The sum is
rounded half up at SHIFT o, (sum + 2^(SHIFT-1)) >> SHIFT with an arithmetic shift,
or taken as it is for a SHIFT of 0, and saturated to 0 to 65535. The three results
are the samples s0, s1 and s2. In bypass, s0 to s2 are C[0] to C[2].

ALU, applied to each of s0 to s2 with A = ALU_A and B = ALU_B, both unsigned except
in add:

==  =========  ==============================================================
op  name       result
==  =========  ==============================================================
0   pass       s
1   add        s + A, with A signed, saturated to 0 to 65535
2   min        min(s, A)
3   max        max(s, A)
4   absdiff    abs(s - A)
5   shift      s << A[3:0] saturated to 65535 if A[4] is 0, else s >> A[3:0]
6   clamp      min(max(s, A), B)
7   step       B where s >= A, else 0
==  =========  ==============================================================

Operation 7 is the step from release 1.1 on. In release 1.0 it was a second pass.
Release 1.1 made the change as an ECO on release 1.0's layout, and release 1.2 carries
it in the RTL.
The step makes a binary mask, such as a highlight or defect map, in one tile.

Lookup. With MODE[7] set, each sample s becomes
K[n] + ((K[n+1] - K[n]) x f + 1024) >> 11, with n = s[15:11], f = s[10:0], a
signed difference and an arithmetic shift. The result always lies between the two
knots.

Output format. Position j (0 to 4) of the output link takes s0, s1, s2 or 0 as
FORMAT[2j+1:2j] is 0, 1, 2 or 3.

Line-buffer channel
-------------------

A channel keeps the last four rows of its owner's stream in eight 256x128 SRAMs, eight
samples a word. For each pixel (y, x) that arrives, it returns the column of centre
row y-2 at column x: sample j is row y-4+j, with rows reflected about the edge (row
-1 is row 1, row -2 is row 2, row HEIGHT is row HEIGHT-2, row HEIGHT+1 is row
HEIGHT-3). Rows 0 and 1 give nothing. After the last pixel of a frame the channel
makes two flush rows of WIDTH pixels in its stream's next slots, which give centre
rows HEIGHT-2 and HEIGHT-1. A free channel passes nothing, and an owned one passes
nothing of the other stream.

A channel serves one two-dimensional pass of one stream at any width up to 4096. At
4K widths both streams can each have one pass, or one stream two.

Output stage
------------

Each output stage takes its own stream from its crossbar destination into a 32-entry
FIFO, and counts pixels against WIDTH and HEIGHT to set ``m_axisN_tuser`` on pixel
(0, 0) and ``m_axisN_tlast`` on column WIDTH-1. ``m_axisN_tdata`` is link data bits
47:0. The pipeline never stalls: a pixel that arrives while the FIFO is full and
``m_axisN_tready`` is low is dropped with the rest of its frame, and
``err_overflow`` is set. The stage counts pixels as they enter its FIFO and keeps
tuser and tlast with each entry, so an apply while the FIFO still holds the
previous frame does not move the marks. Output starts again with the next frame, so a frame is
sent whole or visibly cut short, never shifted. The stage offers a beat in every cycle
in which it holds one, so it sends one beat a cycle while ``m_axisN_tready`` is high.
With ``tready`` low for 64 cycles at the full rate nothing is lost.

Errors
------

``err_format`` and ``err_overflow`` are set by the events above and stay set until
the stream's next apply, which comes just before its next frame start. A set in the
same cycle as the clear wins. A flag rises within three cycles of the event that sets
it, and a refused binding sets ``err_format`` in the cycle of the clear.

Where requests meet
-------------------

=================================================  ======================================
case                                               outcome
=================================================  ======================================
configuration packet, then frame start at once     every write lands before the apply
two streams ask for one free channel               the first apply in bus order wins
a stream asks for the other stream's channel       refused at its apply, err_format set
output FIFO full                                   rest of the frame dropped, flag set
configuration beats in the middle of a line        taken in order, each uses one slot
writes to one register in one packet or two        the last write before the apply wins
both streams' beats in one cycle                   each stream has its own slots
=================================================  ======================================
