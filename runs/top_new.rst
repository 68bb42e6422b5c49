=======
top_new
=======

The top RTL of commit c0819ff (merge window, registered return ID, local
reset copies) through detailed placement, with the lanes as macros from the
views of an earlier lane placement (lane RTL of 5250223). The outline and
flow are those of run ``top pre``.

Result::

    75862 cells synthesized (dve, lanes counted as one cell each)
    tns max -152431.25
    worst slack max -519.64

Worst setup slack by group of start and end registers, after detailed
placement::

    -519.6   31  u_context/frame[*] -> u_fill_arbiter/c_base[*]
    -454.9   55  u_line_setup/write_kind[*] -> u_line_setup/b_carry[*]
    -428.0   78  u_line_setup/write_ctx[*] -> u_line_setup/b_sum[*]
    -375.1   35  u_fill_arbiter/head_valid[*] -> u_fill_arbiter/m_request[*]
    -354.8    1  m_axi_rvalid -> u_axi_fabric/ready
    -318.8    6  u_fill_return/look_id[*] -> u_fill_return/fill_valid[*]
    -295.5    4  scan_in[22] -> u_lane5/scan_in[2]
    -251.0  256  u_fill_return/look_id[*] -> u_fill_arbiter/u_table/g_entry[*].count[*]

Against run ``top pre`` (-1,184 ps) the return FIFO's pointer no longer
reaches the table, and the reset fan-out is gone from the list. Five causes
remained, each fixed in the RTL or the pin script before run ``top_s2b``: the
frame compare fanned into the 64-way base select, line setup's stage a read
the context's matrix through a 4:1 select ahead of its carry-save tree, the
return still decoded the ID in the lookup cycle, the round robin was deep,
the fabric side decided from the pins in the same cycle, and each lane's
chain pins sat at the south edge, up to 800 um from the upper lanes.
