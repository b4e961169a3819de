synth-2: the size at 160 entries
================================

Commit 05a3944, ``make synth`` (``SB_ENTRIES`` = 160, the RTL's default),
at the slow corner with the grade, LVT and SLVT libraries only and no
full-adder cells.

The first synthesis (synth-1) put the block at 68,424 cells at 128 entries and
76,176 at 160, so 160 was chosen, the accepted size nearest 80,000 cells.
Since then the scoreboard put its rarely loaded fields behind clock gates
(about a quarter fewer cells), the caches dropped their capture stage, and the
timing work of place-6 added register copies next to far loads. At 160 entries
the block now has 73,466 cells, 6,534 short of 80,000; nothing is added to reach
the planned size, and the plan's size is corrected to this count. The
scoreboard grows by about 250 cells an entry.

====================== ====== ====== ========
unit                   cells  flops  area um2
====================== ====== ====== ========
u_scoreboard           39,904  9,397  6,175.9
u_wait                  5,898  1,518    854.1
u_fault                 3,854  1,330    630.6
u_prq                   3,451  1,198    565.3
u_fetch                 3,055  1,206    511.4
u_ats_issue             2,534  1,212    488.8
top level               2,445     13    120.2
u_pasid_cache           2,436    787    385.0
u_ctx_cache             2,097    751    340.4
u_regs                  2,039    697    328.6
u_axi_wr                1,504    511    239.1
u_decode                1,402    419    221.0
u_iotlb_inv             1,220    562    231.9
u_lookup_port           1,066    359    172.8
u_event                   366    104     66.4
u_reset_ctl               153     35     20.1
divider, synchronizers     42     20      7.8
total logic            73,466 20,118 11,359.5
macros                     22        20,320.1
====================== ====== ====== ========

Synthesis estimates the clock met with 11 ps to spare. The cells are 97.6% LVT
and 2.4% SLVT at synthesis, and 7.2% SLVT after placement, against the
specification's 25%.
