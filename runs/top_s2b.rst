========
top_s2b
========

The top RTL of commit 91ee8d6 through detailed placement, with the lanes as
macros from the views of run ``lane_s2`` (lane RTL of b42fafa) and each lane's
chain pins on the east edge beside it. Outline as before: the lanes stacked
with channels of 10.8 um, the block 293.4 x 853.2 um (2.9:1).

Result::

    79722 cells synthesized (dve, lanes counted as one cell each)
    Design area 224247 um^2 90% utilization (lanes included)
    tns max -38118.96
    worst slack max -441.90

===============================  ==============  ==============
Figure                           top_new         top_s2b
===============================  ==============  ==============
worst setup slack                -519.6 ps       -441.9 ps
total negative slack             -152,431 ps     -38,119 ps
===============================  ==============  ==============

Worst setup slack by group after detailed placement::

    -441.9   13  u_line_setup/g_row[*].factor_y[*] -> u_line_setup/b_sum[*]
    -255.5    2  u_fill_arbiter/room -> u_fill_arbiter/miss_ready[*]
    -225.5   16  u_return_fifo/read_bin[*] -> u_fill_arbiter/u_table/open_valid[*]
    -215.8   24  u_fill_arbiter/m_request[*] -> u_fill_arbiter/c_base[*]
    -143.5    7  u_fill_arbiter/m_request[*] -> u_fill_arbiter/u_table/decide_id[*]
    -107.0  122  u_fill_arbiter/m_request[*] -> u_fill_arbiter/u_table/busy[*]

The worst path is line setup's carry-save tree for row 2: 1,421 ps of
arrival, of which the cells take about 560 ps and the wires and repair
buffers the rest. The top's logic sits in a west spine about 21 um wide
beside a stack 851 um tall, so each level of the tree crosses tens of um of
spine. The same holds for the miss-buffer and merge-window paths of the fill
arbiter. A run with only the base-select and pin changes (``top_s2a``) was
stopped during detailed placement once these RTL changes were ready, and has
no final figure.
