# one buffer ahead of an inverter on a non-critical net
# _00323_ runs from u_line_out.line_even_data[64] to _52754_ and a hold buffer,
# with 480 ps of setup and 89 ps of hold slack at the inverter on
# 5_2_detail_route of CL4.
eco_add_net eco_net_0
eco_add_cell eco_buffer_0 BUFx2_ASAP7_75t_R 22.5 154.7
eco_connect eco_buffer_0 A _00323_
eco_connect eco_buffer_0 Y eco_net_0
eco_connect _52754_ A eco_net_0
