========
top_s2d
========

The netlist of run ``top_s2b`` placed again with the committed flow of
commit 5bd5b30: the outline of run ``top_s2c`` (``DVE_ASPECT`` 2.7) and the
SDC whose chain pins take 450 ps outside shift. Only the SDC differs from
run ``top_s2c``.

Result::

    Design area 224253 um^2 82% utilization.
    tns max -61266.44
    worst slack max -1127.04

Worst setup slack by group after repair, before detailed placement::

    -1093.0   3  u_span_spine/g_pair[*].payload_q[*] -> u_lane5
    -1047.6   2  u_span_spine/g_pair[*].payload_q[*] -> u_lane4
     -403.0   3  u_span_spine/g_pair[*].payload_q[*] -> u_lane2
     -246.7   5  u_decoder/u_queue/read_ptr[*] -> u_decoder/u_queue/read_ptr[*]
     -213.8 144  u_decoder/u_queue/read_ptr[*] -> u_line_setup/g_row[*].addend[*]

The result of run ``top_s2c`` does not repeat. Here the registers of the span
spine's upper pairs were placed far from the lanes that they drive, and the
nets from them to the lanes' span pins cross most of the stack, as in the
stopped run ``top_s2a``. Line setup's operand registers, loaded at the queue
pop through the queue's read multiplexer, are the next group. The top's
placement is therefore not settled: the span spine's pair registers need a
place beside their lane pair (a region or fence), and the pop path a shorter
route, before a run can be trusted to repeat.
