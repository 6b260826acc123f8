Rhyolite-MRL pin positions
==========================

The engine's 180 signal pins lie on its west, east and south edges, in the
spans that the integration notes give (section Pins). The lists below are
the pin centres of the abstract ``build/handoff/mrl_top/mrl_top.lef`` (run
39's layout), along the edge from the south-west corner (from the
south-east corner on the east edge), read from the abstract's pin shapes,
one rectangle per pin. The 1333 MHz grade places every pin where release
1.1's abstract has it, and release 1.3's clock entry buffers move no pin.
The order within a span follows the wiring inside the block and changed
again between runs 33 and 39, so a router must still take the positions
from the abstract that is handed over.

The west data pins fall in two clusters, 39 bits between 130.668 and 137.388
um and 17 bits between 170.796 and 175.788 um, and the east data pins in
two, 24 bits between 130.668 and 133.356 um and 10 bits between 136.044 and
138.540 um.

West edge, M4
~~~~~~~~~~~~~

========  ==================  =====
y (um)    port                layer
========  ==================  =====
130.668   ``w_req_data[33]``  M4
130.764   ``w_req_data[23]``  M4
130.860   ``w_req_data[20]``  M4
130.956   ``w_req_data[7]``   M4
131.052   ``w_req_valid``     M4
131.148   ``w_req_data[1]``   M4
131.244   ``w_req_data[8]``   M4
131.340   ``w_req_data[9]``   M4
131.436   ``w_req_data[19]``  M4
131.532   ``w_req_data[10]``  M4
131.628   ``w_req_data[24]``  M4
131.724   ``w_req_data[36]``  M4
131.820   ``w_req_data[37]``  M4
131.916   ``w_req_data[16]``  M4
132.012   ``w_req_data[3]``   M4
132.108   ``w_req_data[5]``   M4
132.204   ``w_req_data[45]``  M4
132.300   ``w_req_data[35]``  M4
132.396   ``w_req_data[17]``  M4
132.492   ``w_req_data[22]``  M4
132.588   ``w_req_data[14]``  M4
132.684   ``w_req_data[32]``  M4
132.780   ``w_req_data[49]``  M4
132.876   ``w_req_data[6]``   M4
132.972   ``w_req_data[0]``   M4
133.068   ``w_req_data[15]``  M4
133.260   ``w_req_data[13]``  M4
133.356   ``w_req_data[28]``  M4
133.452   ``w_req_data[11]``  M4
133.644   ``w_req_data[26]``  M4
134.220   ``w_req_data[44]``  M4
134.700   ``w_req_data[12]``  M4
135.084   ``w_req_data[25]``  M4
135.180   ``w_req_data[27]``  M4
135.276   ``w_req_data[42]``  M4
135.564   ``w_req_data[31]``  M4
135.852   ``w_req_data[21]``  M4
135.948   ``w_req_data[4]``   M4
136.140   ``w_req_data[2]``   M4
137.388   ``w_req_data[18]``  M4
140.364   ``w_req_credit``    M4
170.796   ``w_req_data[54]``  M4
170.988   ``w_req_data[46]``  M4
171.084   ``w_req_data[30]``  M4
171.468   ``w_req_data[55]``  M4
172.332   ``w_req_data[39]``  M4
174.156   ``w_req_data[50]``  M4
174.252   ``w_req_data[48]``  M4
174.636   ``w_req_data[47]``  M4
175.020   ``w_req_data[38]``  M4
175.116   ``w_req_data[53]``  M4
175.212   ``w_req_data[43]``  M4
175.308   ``w_req_data[29]``  M4
175.404   ``w_req_data[34]``  M4
175.500   ``w_req_data[41]``  M4
175.596   ``w_req_data[52]``  M4
175.692   ``w_req_data[51]``  M4
175.788   ``w_req_data[40]``  M4
========  ==================  =====

East edge, M4
~~~~~~~~~~~~~

========  ==================  =====
y (um)    port                layer
========  ==================  =====
130.668   ``e_res_data[10]``  M4
130.764   ``e_res_data[2]``   M4
130.860   ``e_res_data[12]``  M4
130.956   ``e_res_data[7]``   M4
131.052   ``e_res_data[20]``  M4
131.148   ``e_res_data[1]``   M4
131.244   ``e_res_data[22]``  M4
131.340   ``e_res_data[30]``  M4
131.532   ``e_res_data[8]``   M4
131.628   ``e_res_data[16]``  M4
131.724   ``e_res_data[23]``  M4
131.916   ``e_res_data[3]``   M4
132.012   ``e_res_data[14]``  M4
132.108   ``e_res_data[9]``   M4
132.204   ``e_res_data[0]``   M4
132.300   ``e_res_data[15]``  M4
132.396   ``e_res_data[27]``  M4
132.492   ``e_res_data[24]``  M4
132.588   ``e_res_data[25]``  M4
132.684   ``e_res_data[31]``  M4
132.780   ``e_res_data[5]``   M4
132.876   ``e_res_valid``     M4
132.972   ``e_res_data[6]``   M4
133.068   ``e_res_data[4]``   M4
133.356   ``e_res_data[11]``  M4
136.044   ``e_res_data[28]``  M4
136.716   ``e_res_data[26]``  M4
136.812   ``e_res_data[17]``  M4
136.908   ``e_res_data[19]``  M4
137.292   ``e_res_data[33]``  M4
137.580   ``e_res_data[13]``  M4
137.868   ``e_res_data[21]``  M4
137.964   ``e_res_data[32]``  M4
138.060   ``e_res_data[29]``  M4
138.540   ``e_res_data[18]``  M4
========  ==================  =====

South edge, M5
~~~~~~~~~~~~~~

========  =================  =====
x (um)    port               layer
========  =================  =====
148.332   ``ring_clk``       M5
148.428   ``ring_rst_n``     M5
148.524   ``rst_n``          M5
148.620   ``s_ring_in[0]``   M5
148.716   ``s_ring_in[1]``   M5
148.812   ``s_ring_in[2]``   M5
148.908   ``s_ring_in[3]``   M5
149.004   ``s_ring_in[4]``   M5
149.100   ``s_ring_in[5]``   M5
149.196   ``s_ring_in[6]``   M5
149.292   ``s_ring_in[7]``   M5
149.388   ``s_ring_in[8]``   M5
149.484   ``s_ring_out[0]``  M5
149.580   ``s_ring_out[1]``  M5
149.676   ``s_ring_out[2]``  M5
149.772   ``s_ring_out[3]``  M5
149.868   ``s_ring_out[4]``  M5
149.964   ``s_ring_out[5]``  M5
150.060   ``s_ring_out[6]``  M5
150.156   ``s_ring_out[7]``  M5
150.252   ``s_ring_out[8]``  M5
150.348   ``scan_in[10]``    M5
150.444   ``scan_in[11]``    M5
150.540   ``scan_in[12]``    M5
150.636   ``scan_in[13]``    M5
150.732   ``scan_in[20]``    M5
150.828   ``scan_in[21]``    M5
150.924   ``scan_in[22]``    M5
151.020   ``scan_in[23]``    M5
151.116   ``scan_in[24]``    M5
151.212   ``scan_in[25]``    M5
151.308   ``scan_in[8]``     M5
151.404   ``scan_in[9]``     M5
151.500   ``scan_out[10]``   M5
151.596   ``scan_out[11]``   M5
151.692   ``scan_out[12]``   M5
151.788   ``scan_out[13]``   M5
151.884   ``scan_out[20]``   M5
151.980   ``scan_out[21]``   M5
152.076   ``scan_out[22]``   M5
152.172   ``scan_out[23]``   M5
152.268   ``scan_out[24]``   M5
152.364   ``scan_out[25]``   M5
152.460   ``scan_out[8]``    M5
152.556   ``scan_out[9]``    M5
152.652   ``scan_en``        M5
152.748   ``clk``            M5
152.844   ``scan_in[2]``     M5
152.940   ``scan_in[3]``     M5
153.036   ``scan_in[4]``     M5
153.132   ``scan_in[5]``     M5
153.228   ``scan_in[6]``     M5
153.324   ``scan_in[7]``     M5
153.420   ``scan_in[0]``     M5
153.516   ``scan_in[1]``     M5
155.148   ``scan_out[18]``   M5
155.244   ``scan_out[19]``   M5
155.340   ``scan_out[26]``   M5
155.436   ``scan_out[27]``   M5
155.532   ``scan_out[1]``    M5
155.628   ``scan_out[4]``    M5
155.724   ``scan_out[3]``    M5
155.820   ``scan_out[6]``    M5
155.916   ``scan_out[7]``    M5
156.012   ``scan_out[0]``    M5
156.108   ``scan_out[2]``    M5
156.204   ``scan_out[28]``   M5
156.300   ``scan_out[5]``    M5
156.396   ``scan_out[29]``   M5
156.492   ``scan_out[30]``   M5
156.588   ``scan_out[31]``   M5
156.684   ``scan_out[17]``   M5
156.780   ``scan_out[16]``   M5
156.876   ``scan_out[15]``   M5
156.972   ``scan_out[14]``   M5
157.068   ``scan_in[31]``    M5
157.164   ``scan_in[30]``    M5
157.260   ``scan_in[29]``    M5
157.356   ``scan_in[28]``    M5
157.452   ``scan_in[27]``    M5
157.548   ``scan_in[26]``    M5
157.644   ``scan_in[19]``    M5
157.740   ``scan_in[18]``    M5
157.836   ``scan_in[17]``    M5
157.932   ``scan_in[16]``    M5
158.028   ``scan_in[15]``    M5
158.124   ``scan_in[14]``    M5
========  =================  =====
