bank-p14-inbound: facing tags on the new RTL
=============================================

The facing tag macros of run ``bank-p11-facing-pins`` are now the bank's
floorplan: ``u_tag0`` in MX at the core's south edge, facing ``u_tag1`` across
one corridor of 80 um, with the rest of the column as planned
(``BANK_TAGS = facing`` in the flow settings). Run ``bank-p14-inbound`` took
the RTL of 6258622 (``line_ready``, the ready decisions off the tag compare, an
outbound depth of eight from the package) from synthesis to GDS on it. The
path of ``bank-p10-pin-registers`` from ``tag_word_q`` to ``ready_q`` is gone
from the netlist, and synthesis met the clock by 0.270 ns.

Global routing overflowed again, four times as much as ``bank-p11``::

    Total   547826   204895   37.40%   10 / 9 / 1371
    [INFO GRT-9011] Tightest area (1180.8, 172.8) (1209.6, 201.6) um: 130% of what detailed routing can fill; 0.8% of the die is above 100%.

Two thirds of the overflow was horizontal, at the mouth of the tag corridor
(x = 500 to 800 um), and the rest vertical on TopMetal1 over ``u_tag1``. The
nets named there were mostly ``in_data`` and ``u_inbound.g_beat[0].slice_q``.
The placer had drawn 117 registers of the inbound line, and 88 input buffers
with them, into the tag corridor, which is wide and next to the pins. The
port nets are kept from the repair on, so each such ``in_data`` bit ran
unbuffered from its pin through the corridor's mouth, and each register's
macro wire climbed over ``u_tag1`` to its data macro.

The pin step did not move these registers, because timing-driven placement had
put buffers and inverter pairs between them and the SRAM pins. Of 513 SRAM
inputs driven by a register, 433 went through buffers.

Trials on the pin step
----------------------

The RTL then moved on twice (5536e6b, W = 128, and 6183f6d, data macros driven
from stage 2), so the trials below are on different netlists.

``bank-p15-pin-buffers`` followed the pin nets through buffers and moved every
register found in front of its macro's pins, and put each input buffer at its
pin. The inbound line registers then drove their encoders back along the data
corridors, and the corridors' mouths overflowed::

    Total   548210   253319   46.21%   21 / 12 / 10390
    [INFO GRT-9011] Tightest area (950.4, 158.4) (979.2, 187.2) um: 140% of what detailed routing can fill; 12.2% of the die is above 100%.

``bank-p16`` moved a register that only drives a macro's inputs to the west
strip when the placer had put it in another macro's corridor, and all others
as before. The overflow fell to 640, but the inverter pairs still hid some
registers from the step: ``u_data_path.read_word_q[107]`` took ``u_data1``
A_DOUT[43] through two inverters to y = 123 um, 300 um from its pin.

==========================  =================  ====================  ========
Figure                      bank-p14-inbound   bank-p15-pin-buffers  bank-p16
==========================  =================  ====================  ========
RTL                         6258622, W = 256   5536e6b, W = 128      6183f6d
registers moved             362                705                   368 + 93
global route overflow       1,371              10,390                640
die above 100%              0.8%               12.2%                 0.3%
setup WNS at global route   +0.598 ns          +0.456 ns             +0.511 ns
router markers              0                  0                     not run
==========================  =================  ====================  ========

Run ``bank-p17-parasitics`` keeps the placer's buffers out of this, and
``bank-p19-anchors`` fixes the registers before placement. Sign-off was not
run on these three layouts, and ``bank-p14-inbound`` left 57 antenna
violations after routing, which no later run has.
