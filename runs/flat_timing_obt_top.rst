Flat timing of obt_top
======================

The top netlist (``build/signoff/obt_top/layout/final.v``) is linked with the tile netlist (``build/signoff/obt_tile/layout/final.v``) in each of its 12 tile instances, and every tile copy reads the tile's SPEF under its instance path.

The top's wires come from its extracted SPEF of each corner (``build/signoff/obt_top/parasitics/SS.spef`` at SS).
A session fails when more than 10 drivers with loads lack parasitics in whole or in part, and the last column of the summary gives their count. Slacks are in ns. A path crosses a tile boundary when it passes a port of a tile instance.

Summary
-------

=====  ======  =========  =========  =======  ========  ========  =======  =========  ===========
mode   corner  setup WNS  setup TNS  failing  hold WNS  hold TNS  failing  endpoints  unannotated
=====  ======  =========  =========  =======  ========  ========  =======  =========  ===========
func   SS      0.0122     0.0000     0        -0.0078   -0.0078   1        211970     0
func   FF      0.2003     0.0000     0        -0.0104   -1.7774   491      211970     0
shift  SS      1.9990     0.0000     0        -0.0078   -0.0078   1        212002     0
shift  FF      2.4232     0.0000     0        -0.0104   -1.7774   491      212002     0
=====  ======  =========  =========  =======  ========  ========  =======  =========  ===========

Comparison with the top's sign-off
----------------------------------

The sign-off figures are from ``build/signoff/obt_top``, which times the tiles by their Liberty view. The difference is flat minus sign-off. The top endpoints are the top's registers and outputs. The sign-off also checks the tile pins, which the flat run times inside the tiles. The port budgets count from the mean clock arrival, which in the flat run takes in the tile registers as well.

=====  ======  ========================  =======  ========  ==========
mode   corner  figure                    flat     sign-off  difference
=====  ======  ========================  =======  ========  ==========
func   SS      setup WNS                 0.0122   0.0212    -0.0090
func   SS      setup TNS                 0.0000   0.0000    0.0000
func   SS      setup failing             0        0         0
func   SS      setup WNS, top endpoints  0.0441   0.0212    0.0229
func   SS      hold WNS                  -0.0078  0.0209    -0.0287
func   SS      hold TNS                  -0.0078  0.0000    -0.0078
func   SS      hold failing              1        0         1
func   SS      hold WNS, top endpoints   -0.0078  0.0209    -0.0287
func   SS      mean clock arrival        0.4672   0.4984    -0.0312
func   FF      setup WNS                 0.2003   0.1811    0.0192
func   FF      setup TNS                 0.0000   0.0000    0.0000
func   FF      setup failing             0        0         0
func   FF      setup WNS, top endpoints  0.2202   0.1811    0.0391
func   FF      hold WNS                  -0.0104  0.0080    -0.0184
func   FF      hold TNS                  -1.7774  0.0000    -1.7774
func   FF      hold failing              491      0         491
func   FF      hold WNS, top endpoints   -0.0104  0.0080    -0.0184
func   FF      mean clock arrival        0.2888   0.3076    -0.0188
shift  SS      setup WNS                 1.9990   2.0847    -0.0857
shift  SS      setup TNS                 0.0000   0.0000    0.0000
shift  SS      setup failing             0        0         0
shift  SS      setup WNS, top endpoints  1.9990   2.0847    -0.0857
shift  SS      hold WNS                  -0.0078  0.0209    -0.0287
shift  SS      hold TNS                  -0.0078  0.0000    -0.0078
shift  SS      hold failing              1        0         1
shift  SS      hold WNS, top endpoints   -0.0078  0.0209    -0.0287
shift  SS      mean clock arrival        0.4672   0.4984    -0.0312
shift  FF      setup WNS                 2.4232   2.4803    -0.0571
shift  FF      setup TNS                 0.0000   0.0000    0.0000
shift  FF      setup failing             0        0         0
shift  FF      setup WNS, top endpoints  2.4232   2.4803    -0.0571
shift  FF      hold WNS                  -0.0104  0.0080    -0.0184
shift  FF      hold TNS                  -1.7774  0.0000    -1.7774
shift  FF      hold failing              491      0         491
shift  FF      hold WNS, top endpoints   -0.0104  0.0080    -0.0184
shift  FF      mean clock arrival        0.2888   0.3076    -0.0188
=====  ======  ========================  =======  ========  ==========

Worst paths
-----------

The full path reports are written beside each session log, in ``MODE_CORNER/``.

func, SS
~~~~~~~~

Worst setup paths (20), 0 of them crossing a tile boundary:

====  ======  =================================================================  ======================================================  ========
rank  slack   start                                                              end                                                     crossing
====  ======  =================================================================  ======================================================  ========
1     0.0122  ``g_tile[0].u_tile/u_slab.slice_slab_origin_y_q[11]$_DFF_P_/QN``   ``g_tile[0].u_tile/u_slab.s2_exp_q[29]$_DFF_P_/D``      no
2     0.0122  ``g_tile[9].u_tile/u_slab.slice_slab_origin_y_q[11]$_DFF_P_/QN``   ``g_tile[9].u_tile/u_slab.s2_exp_q[29]$_DFF_P_/D``      no
3     0.0123  ``g_tile[4].u_tile/u_slab.slice_slab_origin_y_q[11]$_DFF_P_/QN``   ``g_tile[4].u_tile/u_slab.s2_exp_q[29]$_DFF_P_/D``      no
4     0.0123  ``g_tile[6].u_tile/u_slab.slice_slab_origin_y_q[11]$_DFF_P_/QN``   ``g_tile[6].u_tile/u_slab.s2_exp_q[29]$_DFF_P_/D``      no
5     0.0123  ``g_tile[2].u_tile/u_slab.slice_slab_origin_y_q[11]$_DFF_P_/QN``   ``g_tile[2].u_tile/u_slab.s2_exp_q[29]$_DFF_P_/D``      no
6     0.0123  ``g_tile[11].u_tile/u_slab.slice_slab_origin_y_q[11]$_DFF_P_/QN``  ``g_tile[11].u_tile/u_slab.s2_exp_q[29]$_DFF_P_/D``     no
7     0.0125  ``g_tile[5].u_tile/u_slab.slice_slab_origin_y_q[11]$_DFF_P_/QN``   ``g_tile[5].u_tile/u_slab.s2_exp_q[29]$_DFF_P_/D``      no
8     0.0125  ``g_tile[10].u_tile/u_slab.slice_slab_origin_y_q[11]$_DFF_P_/QN``  ``g_tile[10].u_tile/u_slab.s2_exp_q[29]$_DFF_P_/D``     no
9     0.0125  ``g_tile[1].u_tile/u_slab.slice_slab_origin_y_q[11]$_DFF_P_/QN``   ``g_tile[1].u_tile/u_slab.s2_exp_q[29]$_DFF_P_/D``      no
10    0.0125  ``g_tile[8].u_tile/u_slab.slice_slab_origin_y_q[11]$_DFF_P_/QN``   ``g_tile[8].u_tile/u_slab.s2_exp_q[29]$_DFF_P_/D``      no
11    0.0125  ``g_tile[7].u_tile/u_slab.slice_slab_origin_y_q[11]$_DFF_P_/QN``   ``g_tile[7].u_tile/u_slab.s2_exp_q[29]$_DFF_P_/D``      no
12    0.0125  ``g_tile[3].u_tile/u_slab.slice_slab_origin_y_q[11]$_DFF_P_/QN``   ``g_tile[3].u_tile/u_slab.s2_exp_q[29]$_DFF_P_/D``      no
13    0.0161  ``g_tile[4].u_tile/u_slab.slice_entry_z_q[8]$_DFF_P_/QN``          ``g_tile[4].u_tile/u_slab.out_entry_q[11]$_DFF_P_/D``   no
14    0.0164  ``g_tile[5].u_tile/u_slab.slice_entry_z_q[8]$_DFF_P_/QN``          ``g_tile[5].u_tile/u_slab.out_entry_q[11]$_DFF_P_/D``   no
15    0.0164  ``g_tile[3].u_tile/u_slab.slice_entry_z_q[8]$_DFF_P_/QN``          ``g_tile[3].u_tile/u_slab.out_entry_q[11]$_DFF_P_/D``   no
16    0.0164  ``g_tile[2].u_tile/u_slab.slice_entry_z_q[8]$_DFF_P_/QN``          ``g_tile[2].u_tile/u_slab.out_entry_q[11]$_DFF_P_/D``   no
17    0.0164  ``g_tile[8].u_tile/u_slab.slice_entry_z_q[8]$_DFF_P_/QN``          ``g_tile[8].u_tile/u_slab.out_entry_q[11]$_DFF_P_/D``   no
18    0.0164  ``g_tile[10].u_tile/u_slab.slice_entry_z_q[8]$_DFF_P_/QN``         ``g_tile[10].u_tile/u_slab.out_entry_q[11]$_DFF_P_/D``  no
19    0.0164  ``g_tile[6].u_tile/u_slab.slice_entry_z_q[8]$_DFF_P_/QN``          ``g_tile[6].u_tile/u_slab.out_entry_q[11]$_DFF_P_/D``   no
20    0.0164  ``g_tile[11].u_tile/u_slab.slice_entry_z_q[8]$_DFF_P_/QN``         ``g_tile[11].u_tile/u_slab.out_entry_q[11]$_DFF_P_/D``  no
====  ======  =================================================================  ======================================================  ========

Worst setup paths across a tile boundary (20):

====  ======  ====================================================  ===================================================================
rank  slack   start                                                 end
====  ======  ====================================================  ===================================================================
1     0.0227  ``u_dispatch.g_bus[1].node0_data_q[223]$_DFF_P_/QN``  ``g_tile[6].u_tile/u_node_buffer.g_entry[3].data_q[223]$_DFF_P_/D``
2     0.0327  ``u_dispatch.g_bus[1].node0_data_q[109]$_DFF_P_/QN``  ``g_tile[6].u_tile/u_node_buffer.g_entry[4].data_q[109]$_DFF_P_/D``
3     0.0347  ``u_dispatch.g_bus[1].node0_data_q[109]$_DFF_P_/QN``  ``g_tile[6].u_tile/u_node_buffer.g_entry[1].data_q[109]$_DFF_P_/D``
4     0.0347  ``u_dispatch.g_bus[1].node0_data_q[109]$_DFF_P_/QN``  ``g_tile[6].u_tile/u_node_buffer.g_entry[5].data_q[109]$_DFF_P_/D``
5     0.0360  ``u_dispatch.g_bus[1].node0_data_q[109]$_DFF_P_/QN``  ``g_tile[6].u_tile/u_node_buffer.g_entry[3].data_q[109]$_DFF_P_/D``
6     0.0378  ``u_dispatch.g_bus[1].node0_data_q[109]$_DFF_P_/QN``  ``g_tile[6].u_tile/u_node_buffer.g_entry[0].data_q[109]$_DFF_P_/D``
7     0.0380  ``u_dispatch.g_bus[1].node0_data_q[109]$_DFF_P_/QN``  ``g_tile[6].u_tile/u_node_buffer.g_entry[2].data_q[109]$_DFF_P_/D``
8     0.0381  ``u_dispatch.g_bus[1].node0_data_q[13]$_DFF_P_/QN``   ``g_tile[6].u_tile/u_node_buffer.g_entry[3].data_q[13]$_DFF_P_/D``
9     0.0386  ``u_dispatch.g_bus[1].node0_data_q[13]$_DFF_P_/QN``   ``g_tile[6].u_tile/u_node_buffer.g_entry[4].data_q[13]$_DFF_P_/D``
10    0.0390  ``u_dispatch.g_bus[1].node0_data_q[13]$_DFF_P_/QN``   ``g_tile[6].u_tile/u_node_buffer.g_entry[5].data_q[13]$_DFF_P_/D``
11    0.0392  ``u_dispatch.g_bus[1].node0_data_q[13]$_DFF_P_/QN``   ``g_tile[6].u_tile/u_node_buffer.g_entry[1].data_q[13]$_DFF_P_/D``
12    0.0402  ``u_dispatch.g_bus[1].node0_data_q[13]$_DFF_P_/QN``   ``g_tile[6].u_tile/u_node_buffer.g_entry[2].data_q[13]$_DFF_P_/D``
13    0.0405  ``u_dispatch.g_bus[1].node0_data_q[13]$_DFF_P_/QN``   ``g_tile[6].u_tile/u_node_buffer.g_entry[0].data_q[13]$_DFF_P_/D``
14    0.0435  ``u_dispatch.g_bus[1].node0_data_q[206]$_DFF_P_/QN``  ``g_tile[6].u_tile/u_node_buffer.g_entry[5].data_q[206]$_DFF_P_/D``
15    0.0439  ``u_dispatch.g_bus[1].node0_data_q[206]$_DFF_P_/QN``  ``g_tile[6].u_tile/u_node_buffer.g_entry[1].data_q[206]$_DFF_P_/D``
16    0.0450  ``u_dispatch.g_bus[1].node0_data_q[206]$_DFF_P_/QN``  ``g_tile[6].u_tile/u_node_buffer.g_entry[2].data_q[206]$_DFF_P_/D``
17    0.0457  ``u_dispatch.g_bus[1].node0_data_q[206]$_DFF_P_/QN``  ``g_tile[6].u_tile/u_node_buffer.g_entry[4].data_q[206]$_DFF_P_/D``
18    0.0460  ``u_dispatch.g_bus[1].node0_data_q[206]$_DFF_P_/QN``  ``g_tile[6].u_tile/u_node_buffer.g_entry[3].data_q[206]$_DFF_P_/D``
19    0.0475  ``u_dispatch.g_bus[1].node0_data_q[206]$_DFF_P_/QN``  ``g_tile[6].u_tile/u_node_buffer.g_entry[0].data_q[206]$_DFF_P_/D``
20    0.0480  ``u_dispatch.g_bus[1].node0_data_q[187]$_DFF_P_/QN``  ``g_tile[6].u_tile/u_node_buffer.g_entry[5].data_q[187]$_DFF_P_/D``
====  ======  ====================================================  ===================================================================

Worst hold paths (20), 0 of them crossing a tile boundary:

====  =======  ===================  =========================================  ========
rank  slack    start                end                                        crossing
====  =======  ===================  =========================================  ========
1     -0.0078  ``node1_data[556]``  ``u_intake1.spare_data_q[556]$_DFF_P_/D``  no
2     0.0019   ``node1_data[555]``  ``u_intake1.spare_data_q[555]$_DFF_P_/D``  no
3     0.0026   ``node1_data[566]``  ``u_intake1.spare_data_q[566]$_DFF_P_/D``  no
4     0.0033   ``node1_data[519]``  ``u_intake1.spare_data_q[519]$_DFF_P_/D``  no
5     0.0046   ``node1_data[546]``  ``u_intake1.spare_data_q[546]$_DFF_P_/D``  no
6     0.0053   ``node1_data[552]``  ``u_intake1.spare_data_q[552]$_DFF_P_/D``  no
7     0.0056   ``node1_data[534]``  ``u_intake1.spare_data_q[534]$_DFF_P_/D``  no
8     0.0057   ``node1_data[143]``  ``u_intake1.spare_data_q[143]$_DFF_P_/D``  no
9     0.0058   ``node1_data[493]``  ``u_intake1.spare_data_q[493]$_DFF_P_/D``  no
10    0.0059   ``node1_data[500]``  ``u_intake1.spare_data_q[500]$_DFF_P_/D``  no
11    0.0059   ``node1_data[567]``  ``u_intake1.spare_data_q[567]$_DFF_P_/D``  no
12    0.0060   ``node0_data[568]``  ``u_intake0.spare_data_q[568]$_DFF_P_/D``  no
13    0.0062   ``node1_data[162]``  ``u_intake1.spare_data_q[162]$_DFF_P_/D``  no
14    0.0062   ``node1_data[507]``  ``u_intake1.spare_data_q[507]$_DFF_P_/D``  no
15    0.0068   ``node1_data[508]``  ``u_intake1.spare_data_q[508]$_DFF_P_/D``  no
16    0.0069   ``node1_data[497]``  ``u_intake1.spare_data_q[497]$_DFF_P_/D``  no
17    0.0069   ``node1_data[178]``  ``u_intake1.spare_data_q[178]$_DFF_P_/D``  no
18    0.0070   ``node1_data[148]``  ``u_intake1.spare_data_q[148]$_DFF_P_/D``  no
19    0.0073   ``node1_data[520]``  ``u_intake1.spare_data_q[520]$_DFF_P_/D``  no
20    0.0074   ``node1_data[548]``  ``u_intake1.spare_data_q[548]$_DFF_P_/D``  no
====  =======  ===================  =========================================  ========

Worst hold paths across a tile boundary (20):

====  ======  ===========================================================  ============================================================
rank  slack   start                                                        end
====  ======  ===========================================================  ============================================================
1     0.0667  ``g_tile[7].u_tile/u_result_queue.out_q[47]$_DFFE_PP_/QN``   ``u_merge0.g_level1[3].u_node.u_skid.spare_q[47]$_DFF_P_/D``
2     0.0675  ``g_tile[7].u_tile/u_result_queue.out_q[39]$_DFFE_PP_/QN``   ``u_merge0.g_level1[3].u_node.u_skid.spare_q[39]$_DFF_P_/D``
3     0.0696  ``g_tile[7].u_tile/u_result_queue.out_q[5]$_DFFE_PP_/QN``    ``u_merge0.g_level1[3].u_node.u_skid.spare_q[5]$_DFF_P_/D``
4     0.0723  ``g_tile[7].u_tile/u_result_queue.out_q[43]$_DFFE_PP_/QN``   ``u_merge0.g_level1[3].u_node.u_skid.spare_q[43]$_DFF_P_/D``
5     0.0764  ``g_tile[7].u_tile/u_result_queue.out_q[19]$_DFFE_PP_/QN``   ``u_merge0.g_level1[3].u_node.u_skid.spare_q[19]$_DFF_P_/D``
6     0.0819  ``g_tile[7].u_tile/u_result_queue.out_q[15]$_DFFE_PP_/QN``   ``u_merge0.g_level1[3].u_node.u_skid.spare_q[15]$_DFF_P_/D``
7     0.0830  ``g_tile[7].u_tile/u_result_queue.out_q[20]$_DFFE_PP_/QN``   ``u_merge0.g_level1[3].u_node.u_skid.spare_q[20]$_DFF_P_/D``
8     0.0852  ``g_tile[5].u_tile/u_result_queue.out_q[39]$_DFFE_PP_/QN``   ``u_merge0.g_level1[2].u_node.u_skid.spare_q[39]$_DFF_P_/D``
9     0.0858  ``g_tile[7].u_tile/u_result_queue.out_q[48]$_DFFE_PP_/QN``   ``u_merge0.g_level1[3].u_node.u_skid.spare_q[48]$_DFF_P_/D``
10    0.0880  ``g_tile[7].u_tile/u_result_queue.out_q[29]$_DFFE_PP_/QN``   ``u_merge0.g_level1[3].u_node.u_skid.spare_q[29]$_DFF_P_/D``
11    0.0889  ``g_tile[8].u_tile/result_slot_q[0]$_DFFE_PP_/QN``           ``u_dispatch.slot_done_slot_q[8][0]$_DFF_P_/D``
12    0.0892  ``g_tile[8].u_tile/u_result_queue.out_q[11]$_DFFE_PP_/QN``   ``u_merge1.g_level1[0].u_node.u_skid.spare_q[11]$_DFF_P_/D``
13    0.0902  ``g_tile[10].u_tile/u_result_queue.out_q[39]$_DFFE_PP_/QN``  ``u_merge1.g_level1[1].u_node.u_skid.spare_q[39]$_DFF_P_/D``
14    0.0909  ``g_tile[7].u_tile/u_result_queue.out_q[4]$_DFFE_PP_/QN``    ``u_merge0.g_level1[3].u_node.u_skid.spare_q[4]$_DFF_P_/D``
15    0.0923  ``g_tile[5].u_tile/u_result_queue.out_q[25]$_DFFE_PP_/QN``   ``u_merge0.g_level1[2].u_node.u_skid.spare_q[25]$_DFF_P_/D``
16    0.0925  ``g_tile[5].u_tile/u_result_queue.out_q[21]$_DFFE_PP_/QN``   ``u_merge0.g_level1[2].u_node.u_skid.spare_q[21]$_DFF_P_/D``
17    0.0926  ``g_tile[7].u_tile/u_result_queue.out_q[13]$_DFFE_PP_/QN``   ``u_merge0.g_level1[3].u_node.u_skid.spare_q[13]$_DFF_P_/D``
18    0.0931  ``g_tile[5].u_tile/u_result_queue.out_q[17]$_DFFE_PP_/QN``   ``u_merge0.g_level1[2].u_node.u_skid.spare_q[17]$_DFF_P_/D``
19    0.0951  ``g_tile[5].u_tile/u_result_queue.out_q[33]$_DFFE_PP_/QN``   ``u_merge0.g_level1[2].u_node.u_skid.spare_q[33]$_DFF_P_/D``
20    0.0964  ``g_tile[5].u_tile/u_result_queue.out_q[29]$_DFFE_PP_/QN``   ``u_merge0.g_level1[2].u_node.u_skid.spare_q[29]$_DFF_P_/D``
====  ======  ===========================================================  ============================================================

func, FF
~~~~~~~~

Worst setup paths (20), 0 of them crossing a tile boundary:

====  ======  ===========================================  ============================================  ========
rank  slack   start                                        end                                           crossing
====  ======  ===========================================  ============================================  ========
1     0.2003  ``ray_tag[2]``                               ``u_ray_port.u_west_gate.u_icg/ENA``          no
2     0.2202  ``ray_tag[5]``                               ``u_ray_port.west_tag_q[5]$_DFF_P_/D``        no
3     0.2259  ``ray_tag[2]``                               ``u_ray_port.ready_q$_DFF_P_/D``              no
4     0.2287  ``ray_tag[2]``                               ``u_ray_port.west_valid_q$_DFF_P_/D``         no
5     0.2326  ``res0_ready``                               ``u_merge0.u_output.u_spare_gate.u_icg/ENA``  no
6     0.2354  ``ray_tag[2]``                               ``u_ray_port.west_tag_q[2]$_DFF_P_/D``        no
7     0.2354  ``ray_config``                               ``u_intake0.ready_q$_DFF_P_/D``               no
8     0.2374  ``ray_config``                               ``u_intake1.ready_q$_DFF_P_/D``               no
9     0.2387  ``ray_tag[3]``                               ``u_ray_port.west_tag_q[3]$_DFF_P_/D``        no
10    0.2388  ``u_merge0.u_output.head_q[17]$_DFF_P_/QN``  ``res0_dist[17]``                             no
11    0.2409  ``u_merge0.u_output.head_q[68]$_DFF_P_/QN``  ``res0_tag[4]``                               no
12    0.2415  ``u_merge0.u_output.head_q[55]$_DFF_P_/QN``  ``res0_order[23]``                            no
13    0.2418  ``u_merge0.u_output.head_q[52]$_DFF_P_/QN``  ``res0_order[20]``                            no
14    0.2418  ``ray_tag[0]``                               ``u_ray_port.west_tag_q[0]$_DFF_P_/D``        no
15    0.2424  ``u_merge0.u_output.head_q[60]$_DFF_P_/QN``  ``res0_hit[4]``                               no
16    0.2433  ``u_merge0.u_output.head_q[25]$_DFF_P_/QN``  ``res0_dist[25]``                             no
17    0.2438  ``res0_ready``                               ``u_merge0.u_output.u_head_gate.u_icg/ENA``   no
18    0.2439  ``ray_tag[6]``                               ``u_ray_port.west_tag_q[6]$_DFF_P_/D``        no
19    0.2444  ``u_merge0.u_output.head_q[37]$_DFF_P_/QN``  ``res0_order[5]``                             no
20    0.2447  ``u_merge0.u_output.head_q[62]$_DFF_P_/QN``  ``res0_hit[6]``                               no
====  ======  ===========================================  ============================================  ========

Worst setup paths across a tile boundary (20):

====  ======  =================================================================  =====================================================================
rank  slack   start                                                              end
====  ======  =================================================================  =====================================================================
1     0.3914  ``u_dispatch.g_bus[1].node0_data_q[30]$_DFF_P_/QN``                ``g_tile[6].u_tile/u_node_buffer.g_entry[1].data_q[30]$_DFF_P_/D``
2     0.3920  ``u_dispatch.g_bus[1].node0_data_q[30]$_DFF_P_/QN``                ``g_tile[6].u_tile/u_node_buffer.g_entry[4].data_q[30]$_DFF_P_/D``
3     0.3920  ``u_dispatch.g_bus[1].node0_data_q[30]$_DFF_P_/QN``                ``g_tile[6].u_tile/u_node_buffer.g_entry[5].data_q[30]$_DFF_P_/D``
4     0.3923  ``u_dispatch.g_bus[1].node0_data_q[30]$_DFF_P_/QN``                ``g_tile[6].u_tile/u_node_buffer.g_entry[0].data_q[30]$_DFF_P_/D``
5     0.3923  ``u_dispatch.g_bus[1].node0_data_q[30]$_DFF_P_/QN``                ``g_tile[6].u_tile/u_node_buffer.g_entry[3].data_q[30]$_DFF_P_/D``
6     0.3929  ``u_dispatch.g_bus[1].node0_data_q[30]$_DFF_P_/QN``                ``g_tile[6].u_tile/u_node_buffer.g_entry[2].data_q[30]$_DFF_P_/D``
7     0.3933  ``u_merge0.g_level1[3].u_node.u_skid.spare_valid_q$_DFFE_PP_/QN``  ``g_tile[6].u_tile/u_result_queue.g_entry[3].u_gate.u_icg/ENA``
8     0.3967  ``u_config.miss_dist[28]$_DFFE_PP_/QN``                            ``g_tile[6].u_tile/miss_q[28]$_DFF_P_/D``
9     0.3980  ``u_config.miss_dist[1]$_DFFE_PP_/QN``                             ``g_tile[6].u_tile/miss_q[1]$_DFF_P_/D``
10    0.3987  ``g_tile[4].u_tile/u_ray_store.ray_done$_SDFF_PP0_/QN``            ``u_ray_port.done_q$_DFF_P_/D``
11    0.3988  ``u_merge0.g_level1[3].u_node.u_skid.spare_valid_q$_DFFE_PP_/QN``  ``g_tile[6].u_tile/u_result_queue.out_q[39]$_DFFE_PP_/D``
12    0.3994  ``u_merge0.g_level1[3].u_node.u_skid.spare_valid_q$_DFFE_PP_/QN``  ``g_tile[6].u_tile/u_result_queue.out_q[37]$_DFFE_PP_/D``
13    0.4001  ``u_ray_port.bus_slot_q[0]$_DFF_P_/QN``                            ``g_tile[9].u_tile/u_ray_store.g_slot[0].g_beat[3].u_gate.u_icg/ENA``
14    0.4001  ``u_ray_port.bus_slot_q[0]$_DFF_P_/QN``                            ``g_tile[9].u_tile/u_ray_store.g_slot[0].g_beat[2].u_gate.u_icg/ENA``
15    0.4004  ``u_merge0.g_level1[3].u_node.u_skid.spare_valid_q$_DFFE_PP_/QN``  ``g_tile[6].u_tile/u_result_queue.out_q[35]$_DFFE_PP_/D``
16    0.4009  ``u_merge0.g_level1[3].u_node.u_skid.spare_valid_q$_DFFE_PP_/QN``  ``g_tile[6].u_tile/u_result_queue.g_entry[1].u_gate.u_icg/ENA``
17    0.4012  ``u_merge0.g_level1[3].u_node.u_skid.spare_valid_q$_DFFE_PP_/QN``  ``g_tile[6].u_tile/u_result_queue.out_q[41]$_DFFE_PP_/D``
18    0.4017  ``u_dispatch.g_bus[1].node0_data_q[34]$_DFF_P_/QN``                ``g_tile[6].u_tile/u_node_buffer.g_entry[1].data_q[34]$_DFF_P_/D``
19    0.4018  ``u_merge0.g_level1[3].u_node.u_skid.spare_valid_q$_DFFE_PP_/QN``  ``g_tile[6].u_tile/u_result_queue.out_q[33]$_DFFE_PP_/D``
20    0.4018  ``u_merge0.g_level1[3].u_node.u_skid.spare_valid_q$_DFFE_PP_/QN``  ``g_tile[6].u_tile/u_result_queue.out_q[38]$_DFFE_PP_/D``
====  ======  =================================================================  =====================================================================

Worst hold paths (20), 0 of them crossing a tile boundary:

====  =======  ===================  =========================================  ========
rank  slack    start                end                                        crossing
====  =======  ===================  =========================================  ========
1     -0.0104  ``node1_data[172]``  ``u_intake1.spare_data_q[172]$_DFF_P_/D``  no
2     -0.0102  ``node1_data[556]``  ``u_intake1.spare_data_q[556]$_DFF_P_/D``  no
3     -0.0102  ``node1_data[418]``  ``u_intake1.spare_data_q[418]$_DFF_P_/D``  no
4     -0.0101  ``node1_data[408]``  ``u_intake1.spare_data_q[408]$_DFF_P_/D``  no
5     -0.0100  ``node1_data[178]``  ``u_intake1.spare_data_q[178]$_DFF_P_/D``  no
6     -0.0098  ``node1_data[534]``  ``u_intake1.spare_data_q[534]$_DFF_P_/D``  no
7     -0.0098  ``node1_data[86]``   ``u_intake1.spare_data_q[86]$_DFF_P_/D``   no
8     -0.0096  ``node1_data[343]``  ``u_intake1.spare_data_q[343]$_DFF_P_/D``  no
9     -0.0096  ``node1_data[162]``  ``u_intake1.spare_data_q[162]$_DFF_P_/D``  no
10    -0.0095  ``node1_data[519]``  ``u_intake1.spare_data_q[519]$_DFF_P_/D``  no
11    -0.0095  ``node1_data[418]``  ``u_intake1.head_data_q[418]$_DFF_P_/D``   no
12    -0.0095  ``node1_data[143]``  ``u_intake1.spare_data_q[143]$_DFF_P_/D``  no
13    -0.0093  ``node1_data[571]``  ``u_intake1.head_data_q[571]$_DFF_P_/D``   no
14    -0.0092  ``node1_data[165]``  ``u_intake1.spare_data_q[165]$_DFF_P_/D``  no
15    -0.0090  ``node1_data[545]``  ``u_intake1.head_data_q[545]$_DFF_P_/D``   no
16    -0.0087  ``node1_data[395]``  ``u_intake1.spare_data_q[395]$_DFF_P_/D``  no
17    -0.0087  ``node1_data[470]``  ``u_intake1.spare_data_q[470]$_DFF_P_/D``  no
18    -0.0087  ``node1_data[507]``  ``u_intake1.spare_data_q[507]$_DFF_P_/D``  no
19    -0.0086  ``node1_data[128]``  ``u_intake1.spare_data_q[128]$_DFF_P_/D``  no
20    -0.0086  ``node1_data[424]``  ``u_intake1.spare_data_q[424]$_DFF_P_/D``  no
====  =======  ===================  =========================================  ========

Worst hold paths across a tile boundary (20):

====  ======  ===========================================================  ============================================================
rank  slack   start                                                        end
====  ======  ===========================================================  ============================================================
1     0.0321  ``g_tile[7].u_tile/u_result_queue.out_q[39]$_DFFE_PP_/QN``   ``u_merge0.g_level1[3].u_node.u_skid.spare_q[39]$_DFF_P_/D``
2     0.0325  ``g_tile[7].u_tile/u_result_queue.out_q[47]$_DFFE_PP_/QN``   ``u_merge0.g_level1[3].u_node.u_skid.spare_q[47]$_DFF_P_/D``
3     0.0338  ``g_tile[7].u_tile/u_result_queue.out_q[43]$_DFFE_PP_/QN``   ``u_merge0.g_level1[3].u_node.u_skid.spare_q[43]$_DFF_P_/D``
4     0.0351  ``g_tile[7].u_tile/u_result_queue.out_q[15]$_DFFE_PP_/QN``   ``u_merge0.g_level1[3].u_node.u_skid.spare_q[15]$_DFF_P_/D``
5     0.0355  ``g_tile[7].u_tile/u_result_queue.out_q[5]$_DFFE_PP_/QN``    ``u_merge0.g_level1[3].u_node.u_skid.spare_q[5]$_DFF_P_/D``
6     0.0365  ``g_tile[7].u_tile/u_result_queue.out_q[4]$_DFFE_PP_/QN``    ``u_merge0.g_level1[3].u_node.u_skid.spare_q[4]$_DFF_P_/D``
7     0.0381  ``g_tile[7].u_tile/u_result_queue.out_q[20]$_DFFE_PP_/QN``   ``u_merge0.g_level1[3].u_node.u_skid.spare_q[20]$_DFF_P_/D``
8     0.0386  ``g_tile[7].u_tile/u_result_queue.out_q[19]$_DFFE_PP_/QN``   ``u_merge0.g_level1[3].u_node.u_skid.spare_q[19]$_DFF_P_/D``
9     0.0405  ``g_tile[8].u_tile/u_result_queue.out_q[11]$_DFFE_PP_/QN``   ``u_merge1.g_level1[0].u_node.u_skid.spare_q[11]$_DFF_P_/D``
10    0.0411  ``g_tile[7].u_tile/u_result_queue.out_q[48]$_DFFE_PP_/QN``   ``u_merge0.g_level1[3].u_node.u_skid.spare_q[48]$_DFF_P_/D``
11    0.0422  ``g_tile[7].u_tile/u_result_queue.out_q[29]$_DFFE_PP_/QN``   ``u_merge0.g_level1[3].u_node.u_skid.spare_q[29]$_DFF_P_/D``
12    0.0427  ``g_tile[7].u_tile/u_result_queue.out_q[13]$_DFFE_PP_/QN``   ``u_merge0.g_level1[3].u_node.u_skid.spare_q[13]$_DFF_P_/D``
13    0.0430  ``g_tile[5].u_tile/u_result_queue.out_q[17]$_DFFE_PP_/QN``   ``u_merge0.g_level1[2].u_node.u_skid.spare_q[17]$_DFF_P_/D``
14    0.0439  ``g_tile[10].u_tile/u_result_queue.out_q[57]$_DFFE_PP_/QN``  ``u_merge1.g_level1[1].u_node.u_skid.spare_q[57]$_DFF_P_/D``
15    0.0446  ``g_tile[7].u_tile/u_result_queue.out_q[51]$_DFFE_PP_/QN``   ``u_merge0.g_level1[3].u_node.u_skid.spare_q[51]$_DFF_P_/D``
16    0.0454  ``g_tile[8].u_tile/result_slot_q[0]$_DFFE_PP_/QN``           ``u_dispatch.slot_done_slot_q[8][0]$_DFF_P_/D``
17    0.0460  ``g_tile[5].u_tile/u_result_queue.out_q[39]$_DFFE_PP_/QN``   ``u_merge0.g_level1[2].u_node.u_skid.spare_q[39]$_DFF_P_/D``
18    0.0465  ``g_tile[10].u_tile/u_result_queue.out_q[39]$_DFFE_PP_/QN``  ``u_merge1.g_level1[1].u_node.u_skid.spare_q[39]$_DFF_P_/D``
19    0.0473  ``g_tile[7].u_tile/u_result_queue.out_q[54]$_DFFE_PP_/QN``   ``u_merge0.g_level1[3].u_node.u_skid.spare_q[54]$_DFF_P_/D``
20    0.0476  ``g_tile[5].u_tile/u_result_queue.out_q[24]$_DFFE_PP_/QN``   ``u_merge0.g_level1[2].u_node.u_skid.spare_q[24]$_DFF_P_/D``
====  ======  ===========================================================  ============================================================

shift, SS
~~~~~~~~~

Worst setup paths (20), 7 of them crossing a tile boundary:

====  ======  ========================================================  =============================================================  ========
rank  slack   start                                                     end                                                            crossing
====  ======  ========================================================  =============================================================  ========
1     1.9990  ``g_tile[6].u_tile/u_front.u_row.sum_q[26]$_DFF_P_/QN``   ``scan_out[13]``                                               yes
2     2.1165  ``scan_in[29]``                                           ``u_intake0.spare_data_q[565]$_DFF_P_/SI``                     no
3     2.1782  ``scan_in[9]``                                            ``u_dispatch.g_bus[1].node1_data_q[357]$_DFF_P_/SI``           no
4     2.1862  ``scan_in[23]``                                           ``u_intake0.spare_data_q[364]$_DFF_P_/SI``                     no
5     2.1981  ``g_tile[6].u_tile/u_front.u_row.sum_q[31]$_DFF_P_/QN``   ``scan_out[12]``                                               yes
6     2.2197  ``scan_in[12]``                                           ``u_merge0.g_level1[2].u_node.u_skid.head_q[34]$_DFF_P_/SI``   no
7     2.2223  ``g_tile[4].u_tile/u_front.u_row.sum_q[26]$_DFF_P_/QN``   ``scan_out[9]``                                                yes
8     2.2291  ``scan_in[15]``                                           ``u_intake1.spare_data_q[530]$_DFF_P_/SI``                     no
9     2.2307  ``scan_in[11]``                                           ``u_merge0.g_level1[2].u_node.u_skid.spare_q[20]$_DFF_P_/SI``  no
10    2.2429  ``g_tile[7].u_tile/u_front.u_row.sum_q[26]$_DFF_P_/QN``   ``scan_out[15]``                                               yes
11    2.2481  ``scan_in[13]``                                           ``u_merge0.g_level1[3].u_node.u_skid.head_q[7]$_DFF_P_/SI``    no
12    2.2598  ``scan_in[14]``                                           ``u_merge0.g_level1[3].u_node.u_skid.head_q[0]$_DFF_P_/SI``    no
13    2.2793  ``scan_in[30]``                                           ``u_intake1.spare_data_q[81]$_DFF_P_/SI``                      no
14    2.2859  ``u_dispatch.g_bus[1].node0_data_q[39]$_DFF_P_/QN``       ``scan_out[28]``                                               no
15    2.3094  ``scan_in[21]``                                           ``u_dispatch.g_bus[2].node0_data_q[547]$_DFF_P_/SI``           no
16    2.3100  ``g_tile[5].u_tile/u_front.u_row.sum_q[26]$_DFF_P_/QN``   ``scan_out[11]``                                               yes
17    2.3220  ``u_dispatch.g_bus[1].node0_data_q[239]$_DFF_P_/QN``      ``scan_out[29]``                                               no
18    2.3245  ``g_tile[2].u_tile/u_front.u_row.sum_q[26]$_DFF_P_/QN``   ``scan_out[5]``                                                yes
19    2.3281  ``g_tile[11].u_tile/u_front.u_row.sum_q[31]$_DFF_P_/QN``  ``scan_out[22]``                                               yes
20    2.3330  ``scan_in[31]``                                           ``u_intake1.spare_data_q[213]$_DFF_P_/SI``                     no
====  ======  ========================================================  =============================================================  ========

Worst setup paths across a tile boundary (20):

====  ======  ========================================================  ================
rank  slack   start                                                     end
====  ======  ========================================================  ================
1     1.9990  ``g_tile[6].u_tile/u_front.u_row.sum_q[26]$_DFF_P_/QN``   ``scan_out[13]``
2     2.1981  ``g_tile[6].u_tile/u_front.u_row.sum_q[31]$_DFF_P_/QN``   ``scan_out[12]``
3     2.2223  ``g_tile[4].u_tile/u_front.u_row.sum_q[26]$_DFF_P_/QN``   ``scan_out[9]``
4     2.2429  ``g_tile[7].u_tile/u_front.u_row.sum_q[26]$_DFF_P_/QN``   ``scan_out[15]``
5     2.3100  ``g_tile[5].u_tile/u_front.u_row.sum_q[26]$_DFF_P_/QN``   ``scan_out[11]``
6     2.3245  ``g_tile[2].u_tile/u_front.u_row.sum_q[26]$_DFF_P_/QN``   ``scan_out[5]``
7     2.3281  ``g_tile[11].u_tile/u_front.u_row.sum_q[31]$_DFF_P_/QN``  ``scan_out[22]``
8     2.3687  ``g_tile[7].u_tile/u_front.u_row.sum_q[31]$_DFF_P_/QN``   ``scan_out[14]``
9     2.3783  ``g_tile[11].u_tile/u_front.u_row.sum_q[26]$_DFF_P_/QN``  ``scan_out[23]``
10    2.3862  ``g_tile[10].u_tile/u_front.u_row.sum_q[26]$_DFF_P_/QN``  ``scan_out[21]``
11    2.4041  ``g_tile[4].u_tile/u_front.u_row.sum_q[31]$_DFF_P_/QN``   ``scan_out[8]``
12    2.4280  ``g_tile[2].u_tile/u_front.u_row.sum_q[31]$_DFF_P_/QN``   ``scan_out[4]``
13    2.4570  ``g_tile[5].u_tile/u_front.u_row.sum_q[31]$_DFF_P_/QN``   ``scan_out[10]``
14    2.4637  ``g_tile[9].u_tile/u_front.u_row.sum_q[26]$_DFF_P_/QN``   ``scan_out[19]``
15    2.4913  ``g_tile[3].u_tile/u_front.u_row.sum_q[26]$_DFF_P_/QN``   ``scan_out[7]``
16    2.4918  ``g_tile[0].u_tile/u_front.u_row.sum_q[26]$_DFF_P_/QN``   ``scan_out[1]``
17    2.5269  ``g_tile[3].u_tile/u_front.u_row.sum_q[31]$_DFF_P_/QN``   ``scan_out[6]``
18    2.5362  ``g_tile[10].u_tile/u_front.u_row.sum_q[31]$_DFF_P_/QN``  ``scan_out[20]``
19    2.5822  ``g_tile[9].u_tile/u_front.u_row.sum_q[31]$_DFF_P_/QN``   ``scan_out[18]``
20    2.6006  ``g_tile[0].u_tile/u_front.u_row.sum_q[31]$_DFF_P_/QN``   ``scan_out[0]``
====  ======  ========================================================  ================

Worst hold paths (20), 0 of them crossing a tile boundary:

====  =======  ===================  =========================================  ========
rank  slack    start                end                                        crossing
====  =======  ===================  =========================================  ========
1     -0.0078  ``node1_data[556]``  ``u_intake1.spare_data_q[556]$_DFF_P_/D``  no
2     0.0019   ``node1_data[555]``  ``u_intake1.spare_data_q[555]$_DFF_P_/D``  no
3     0.0026   ``node1_data[566]``  ``u_intake1.spare_data_q[566]$_DFF_P_/D``  no
4     0.0033   ``node1_data[519]``  ``u_intake1.spare_data_q[519]$_DFF_P_/D``  no
5     0.0046   ``node1_data[546]``  ``u_intake1.spare_data_q[546]$_DFF_P_/D``  no
6     0.0053   ``node1_data[552]``  ``u_intake1.spare_data_q[552]$_DFF_P_/D``  no
7     0.0056   ``node1_data[534]``  ``u_intake1.spare_data_q[534]$_DFF_P_/D``  no
8     0.0057   ``node1_data[143]``  ``u_intake1.spare_data_q[143]$_DFF_P_/D``  no
9     0.0058   ``node1_data[493]``  ``u_intake1.spare_data_q[493]$_DFF_P_/D``  no
10    0.0059   ``node1_data[500]``  ``u_intake1.spare_data_q[500]$_DFF_P_/D``  no
11    0.0059   ``node1_data[567]``  ``u_intake1.spare_data_q[567]$_DFF_P_/D``  no
12    0.0060   ``node0_data[568]``  ``u_intake0.spare_data_q[568]$_DFF_P_/D``  no
13    0.0062   ``node1_data[162]``  ``u_intake1.spare_data_q[162]$_DFF_P_/D``  no
14    0.0062   ``node1_data[507]``  ``u_intake1.spare_data_q[507]$_DFF_P_/D``  no
15    0.0068   ``node1_data[508]``  ``u_intake1.spare_data_q[508]$_DFF_P_/D``  no
16    0.0069   ``node1_data[497]``  ``u_intake1.spare_data_q[497]$_DFF_P_/D``  no
17    0.0069   ``node1_data[178]``  ``u_intake1.spare_data_q[178]$_DFF_P_/D``  no
18    0.0070   ``node1_data[148]``  ``u_intake1.spare_data_q[148]$_DFF_P_/D``  no
19    0.0073   ``node1_data[520]``  ``u_intake1.spare_data_q[520]$_DFF_P_/D``  no
20    0.0074   ``node1_data[548]``  ``u_intake1.spare_data_q[548]$_DFF_P_/D``  no
====  =======  ===================  =========================================  ========

Worst hold paths across a tile boundary (20):

====  ======  ===========================================================  ============================================================
rank  slack   start                                                        end
====  ======  ===========================================================  ============================================================
1     0.0667  ``g_tile[7].u_tile/u_result_queue.out_q[47]$_DFFE_PP_/QN``   ``u_merge0.g_level1[3].u_node.u_skid.spare_q[47]$_DFF_P_/D``
2     0.0675  ``g_tile[7].u_tile/u_result_queue.out_q[39]$_DFFE_PP_/QN``   ``u_merge0.g_level1[3].u_node.u_skid.spare_q[39]$_DFF_P_/D``
3     0.0696  ``g_tile[7].u_tile/u_result_queue.out_q[5]$_DFFE_PP_/QN``    ``u_merge0.g_level1[3].u_node.u_skid.spare_q[5]$_DFF_P_/D``
4     0.0723  ``g_tile[7].u_tile/u_result_queue.out_q[43]$_DFFE_PP_/QN``   ``u_merge0.g_level1[3].u_node.u_skid.spare_q[43]$_DFF_P_/D``
5     0.0764  ``g_tile[7].u_tile/u_result_queue.out_q[19]$_DFFE_PP_/QN``   ``u_merge0.g_level1[3].u_node.u_skid.spare_q[19]$_DFF_P_/D``
6     0.0819  ``g_tile[7].u_tile/u_result_queue.out_q[15]$_DFFE_PP_/QN``   ``u_merge0.g_level1[3].u_node.u_skid.spare_q[15]$_DFF_P_/D``
7     0.0830  ``g_tile[7].u_tile/u_result_queue.out_q[20]$_DFFE_PP_/QN``   ``u_merge0.g_level1[3].u_node.u_skid.spare_q[20]$_DFF_P_/D``
8     0.0852  ``g_tile[5].u_tile/u_result_queue.out_q[39]$_DFFE_PP_/QN``   ``u_merge0.g_level1[2].u_node.u_skid.spare_q[39]$_DFF_P_/D``
9     0.0858  ``g_tile[7].u_tile/u_result_queue.out_q[48]$_DFFE_PP_/QN``   ``u_merge0.g_level1[3].u_node.u_skid.spare_q[48]$_DFF_P_/D``
10    0.0880  ``g_tile[7].u_tile/u_result_queue.out_q[29]$_DFFE_PP_/QN``   ``u_merge0.g_level1[3].u_node.u_skid.spare_q[29]$_DFF_P_/D``
11    0.0889  ``g_tile[8].u_tile/result_slot_q[0]$_DFFE_PP_/QN``           ``u_dispatch.slot_done_slot_q[8][0]$_DFF_P_/D``
12    0.0892  ``g_tile[8].u_tile/u_result_queue.out_q[11]$_DFFE_PP_/QN``   ``u_merge1.g_level1[0].u_node.u_skid.spare_q[11]$_DFF_P_/D``
13    0.0902  ``g_tile[10].u_tile/u_result_queue.out_q[39]$_DFFE_PP_/QN``  ``u_merge1.g_level1[1].u_node.u_skid.spare_q[39]$_DFF_P_/D``
14    0.0909  ``g_tile[7].u_tile/u_result_queue.out_q[4]$_DFFE_PP_/QN``    ``u_merge0.g_level1[3].u_node.u_skid.spare_q[4]$_DFF_P_/D``
15    0.0923  ``g_tile[5].u_tile/u_result_queue.out_q[25]$_DFFE_PP_/QN``   ``u_merge0.g_level1[2].u_node.u_skid.spare_q[25]$_DFF_P_/D``
16    0.0925  ``g_tile[5].u_tile/u_result_queue.out_q[21]$_DFFE_PP_/QN``   ``u_merge0.g_level1[2].u_node.u_skid.spare_q[21]$_DFF_P_/D``
17    0.0926  ``g_tile[7].u_tile/u_result_queue.out_q[13]$_DFFE_PP_/QN``   ``u_merge0.g_level1[3].u_node.u_skid.spare_q[13]$_DFF_P_/D``
18    0.0931  ``g_tile[5].u_tile/u_result_queue.out_q[17]$_DFFE_PP_/QN``   ``u_merge0.g_level1[2].u_node.u_skid.spare_q[17]$_DFF_P_/D``
19    0.0951  ``g_tile[5].u_tile/u_result_queue.out_q[33]$_DFFE_PP_/QN``   ``u_merge0.g_level1[2].u_node.u_skid.spare_q[33]$_DFF_P_/D``
20    0.0964  ``g_tile[5].u_tile/u_result_queue.out_q[29]$_DFFE_PP_/QN``   ``u_merge0.g_level1[2].u_node.u_skid.spare_q[29]$_DFF_P_/D``
====  ======  ===========================================================  ============================================================

shift, FF
~~~~~~~~~

Worst setup paths (20), 9 of them crossing a tile boundary:

====  ======  ========================================================  =============================================================  ========
rank  slack   start                                                     end                                                            crossing
====  ======  ========================================================  =============================================================  ========
1     2.4232  ``g_tile[6].u_tile/u_front.u_row.sum_q[26]$_DFF_P_/QN``   ``scan_out[13]``                                               yes
2     2.5244  ``scan_in[29]``                                           ``u_intake0.spare_data_q[565]$_DFF_P_/SI``                     no
3     2.5457  ``g_tile[6].u_tile/u_front.u_row.sum_q[31]$_DFF_P_/QN``   ``scan_out[12]``                                               yes
4     2.5546  ``g_tile[4].u_tile/u_front.u_row.sum_q[26]$_DFF_P_/QN``   ``scan_out[9]``                                                yes
5     2.5557  ``scan_in[23]``                                           ``u_intake0.spare_data_q[364]$_DFF_P_/SI``                     no
6     2.5680  ``scan_in[15]``                                           ``u_intake1.spare_data_q[530]$_DFF_P_/SI``                     no
7     2.5796  ``g_tile[7].u_tile/u_front.u_row.sum_q[26]$_DFF_P_/QN``   ``scan_out[15]``                                               yes
8     2.5845  ``scan_in[9]``                                            ``u_dispatch.g_bus[1].node1_data_q[357]$_DFF_P_/SI``           no
9     2.5886  ``g_tile[5].u_tile/u_front.u_row.sum_q[26]$_DFF_P_/QN``   ``scan_out[11]``                                               yes
10    2.5968  ``scan_in[12]``                                           ``u_merge0.g_level1[2].u_node.u_skid.head_q[34]$_DFF_P_/SI``   no
11    2.5991  ``scan_in[11]``                                           ``u_merge0.g_level1[2].u_node.u_skid.spare_q[20]$_DFF_P_/SI``  no
12    2.6047  ``scan_in[13]``                                           ``u_merge0.g_level1[3].u_node.u_skid.head_q[7]$_DFF_P_/SI``    no
13    2.6057  ``scan_in[14]``                                           ``u_merge0.g_level1[3].u_node.u_skid.head_q[0]$_DFF_P_/SI``    no
14    2.6123  ``g_tile[11].u_tile/u_front.u_row.sum_q[31]$_DFF_P_/QN``  ``scan_out[22]``                                               yes
15    2.6126  ``g_tile[2].u_tile/u_front.u_row.sum_q[26]$_DFF_P_/QN``   ``scan_out[5]``                                                yes
16    2.6170  ``g_tile[11].u_tile/u_front.u_row.sum_q[26]$_DFF_P_/QN``  ``scan_out[23]``                                               yes
17    2.6215  ``scan_in[30]``                                           ``u_intake1.spare_data_q[81]$_DFF_P_/SI``                      no
18    2.6251  ``u_dispatch.g_bus[1].node0_data_q[39]$_DFF_P_/QN``       ``scan_out[28]``                                               no
19    2.6272  ``scan_in[31]``                                           ``u_intake1.spare_data_q[213]$_DFF_P_/SI``                     no
20    2.6278  ``g_tile[7].u_tile/u_front.u_row.sum_q[31]$_DFF_P_/QN``   ``scan_out[14]``                                               yes
====  ======  ========================================================  =============================================================  ========

Worst setup paths across a tile boundary (20):

====  ======  ========================================================  ================
rank  slack   start                                                     end
====  ======  ========================================================  ================
1     2.4232  ``g_tile[6].u_tile/u_front.u_row.sum_q[26]$_DFF_P_/QN``   ``scan_out[13]``
2     2.5457  ``g_tile[6].u_tile/u_front.u_row.sum_q[31]$_DFF_P_/QN``   ``scan_out[12]``
3     2.5546  ``g_tile[4].u_tile/u_front.u_row.sum_q[26]$_DFF_P_/QN``   ``scan_out[9]``
4     2.5796  ``g_tile[7].u_tile/u_front.u_row.sum_q[26]$_DFF_P_/QN``   ``scan_out[15]``
5     2.5886  ``g_tile[5].u_tile/u_front.u_row.sum_q[26]$_DFF_P_/QN``   ``scan_out[11]``
6     2.6123  ``g_tile[11].u_tile/u_front.u_row.sum_q[31]$_DFF_P_/QN``  ``scan_out[22]``
7     2.6126  ``g_tile[2].u_tile/u_front.u_row.sum_q[26]$_DFF_P_/QN``   ``scan_out[5]``
8     2.6170  ``g_tile[11].u_tile/u_front.u_row.sum_q[26]$_DFF_P_/QN``  ``scan_out[23]``
9     2.6278  ``g_tile[7].u_tile/u_front.u_row.sum_q[31]$_DFF_P_/QN``   ``scan_out[14]``
10    2.6558  ``g_tile[4].u_tile/u_front.u_row.sum_q[31]$_DFF_P_/QN``   ``scan_out[8]``
11    2.6604  ``g_tile[10].u_tile/u_front.u_row.sum_q[26]$_DFF_P_/QN``  ``scan_out[21]``
12    2.6713  ``g_tile[5].u_tile/u_front.u_row.sum_q[31]$_DFF_P_/QN``   ``scan_out[10]``
13    2.6722  ``g_tile[2].u_tile/u_front.u_row.sum_q[31]$_DFF_P_/QN``   ``scan_out[4]``
14    2.6766  ``g_tile[0].u_tile/u_front.u_row.sum_q[26]$_DFF_P_/QN``   ``scan_out[1]``
15    2.6799  ``g_tile[9].u_tile/u_front.u_row.sum_q[26]$_DFF_P_/QN``   ``scan_out[19]``
16    2.7056  ``g_tile[3].u_tile/u_front.u_row.sum_q[26]$_DFF_P_/QN``   ``scan_out[7]``
17    2.7287  ``g_tile[10].u_tile/u_front.u_row.sum_q[31]$_DFF_P_/QN``  ``scan_out[20]``
18    2.7373  ``g_tile[3].u_tile/u_front.u_row.sum_q[31]$_DFF_P_/QN``   ``scan_out[6]``
19    2.7384  ``g_tile[0].u_tile/u_front.u_row.sum_q[31]$_DFF_P_/QN``   ``scan_out[0]``
20    2.7408  ``g_tile[9].u_tile/u_front.u_row.sum_q[31]$_DFF_P_/QN``   ``scan_out[18]``
====  ======  ========================================================  ================

Worst hold paths (20), 0 of them crossing a tile boundary:

====  =======  ===================  =========================================  ========
rank  slack    start                end                                        crossing
====  =======  ===================  =========================================  ========
1     -0.0104  ``node1_data[172]``  ``u_intake1.spare_data_q[172]$_DFF_P_/D``  no
2     -0.0102  ``node1_data[556]``  ``u_intake1.spare_data_q[556]$_DFF_P_/D``  no
3     -0.0102  ``node1_data[418]``  ``u_intake1.spare_data_q[418]$_DFF_P_/D``  no
4     -0.0101  ``node1_data[408]``  ``u_intake1.spare_data_q[408]$_DFF_P_/D``  no
5     -0.0100  ``node1_data[178]``  ``u_intake1.spare_data_q[178]$_DFF_P_/D``  no
6     -0.0098  ``node1_data[534]``  ``u_intake1.spare_data_q[534]$_DFF_P_/D``  no
7     -0.0098  ``node1_data[86]``   ``u_intake1.spare_data_q[86]$_DFF_P_/D``   no
8     -0.0096  ``node1_data[343]``  ``u_intake1.spare_data_q[343]$_DFF_P_/D``  no
9     -0.0096  ``node1_data[162]``  ``u_intake1.spare_data_q[162]$_DFF_P_/D``  no
10    -0.0095  ``node1_data[519]``  ``u_intake1.spare_data_q[519]$_DFF_P_/D``  no
11    -0.0095  ``node1_data[418]``  ``u_intake1.head_data_q[418]$_DFF_P_/D``   no
12    -0.0095  ``node1_data[143]``  ``u_intake1.spare_data_q[143]$_DFF_P_/D``  no
13    -0.0093  ``node1_data[571]``  ``u_intake1.head_data_q[571]$_DFF_P_/D``   no
14    -0.0092  ``node1_data[165]``  ``u_intake1.spare_data_q[165]$_DFF_P_/D``  no
15    -0.0090  ``node1_data[545]``  ``u_intake1.head_data_q[545]$_DFF_P_/D``   no
16    -0.0087  ``node1_data[395]``  ``u_intake1.spare_data_q[395]$_DFF_P_/D``  no
17    -0.0087  ``node1_data[470]``  ``u_intake1.spare_data_q[470]$_DFF_P_/D``  no
18    -0.0087  ``node1_data[507]``  ``u_intake1.spare_data_q[507]$_DFF_P_/D``  no
19    -0.0086  ``node1_data[128]``  ``u_intake1.spare_data_q[128]$_DFF_P_/D``  no
20    -0.0086  ``node1_data[424]``  ``u_intake1.spare_data_q[424]$_DFF_P_/D``  no
====  =======  ===================  =========================================  ========

Worst hold paths across a tile boundary (20):

====  ======  ===========================================================  ============================================================
rank  slack   start                                                        end
====  ======  ===========================================================  ============================================================
1     0.0321  ``g_tile[7].u_tile/u_result_queue.out_q[39]$_DFFE_PP_/QN``   ``u_merge0.g_level1[3].u_node.u_skid.spare_q[39]$_DFF_P_/D``
2     0.0325  ``g_tile[7].u_tile/u_result_queue.out_q[47]$_DFFE_PP_/QN``   ``u_merge0.g_level1[3].u_node.u_skid.spare_q[47]$_DFF_P_/D``
3     0.0338  ``g_tile[7].u_tile/u_result_queue.out_q[43]$_DFFE_PP_/QN``   ``u_merge0.g_level1[3].u_node.u_skid.spare_q[43]$_DFF_P_/D``
4     0.0351  ``g_tile[7].u_tile/u_result_queue.out_q[15]$_DFFE_PP_/QN``   ``u_merge0.g_level1[3].u_node.u_skid.spare_q[15]$_DFF_P_/D``
5     0.0355  ``g_tile[7].u_tile/u_result_queue.out_q[5]$_DFFE_PP_/QN``    ``u_merge0.g_level1[3].u_node.u_skid.spare_q[5]$_DFF_P_/D``
6     0.0365  ``g_tile[7].u_tile/u_result_queue.out_q[4]$_DFFE_PP_/QN``    ``u_merge0.g_level1[3].u_node.u_skid.spare_q[4]$_DFF_P_/D``
7     0.0381  ``g_tile[7].u_tile/u_result_queue.out_q[20]$_DFFE_PP_/QN``   ``u_merge0.g_level1[3].u_node.u_skid.spare_q[20]$_DFF_P_/D``
8     0.0386  ``g_tile[7].u_tile/u_result_queue.out_q[19]$_DFFE_PP_/QN``   ``u_merge0.g_level1[3].u_node.u_skid.spare_q[19]$_DFF_P_/D``
9     0.0405  ``g_tile[8].u_tile/u_result_queue.out_q[11]$_DFFE_PP_/QN``   ``u_merge1.g_level1[0].u_node.u_skid.spare_q[11]$_DFF_P_/D``
10    0.0411  ``g_tile[7].u_tile/u_result_queue.out_q[48]$_DFFE_PP_/QN``   ``u_merge0.g_level1[3].u_node.u_skid.spare_q[48]$_DFF_P_/D``
11    0.0422  ``g_tile[7].u_tile/u_result_queue.out_q[29]$_DFFE_PP_/QN``   ``u_merge0.g_level1[3].u_node.u_skid.spare_q[29]$_DFF_P_/D``
12    0.0427  ``g_tile[7].u_tile/u_result_queue.out_q[13]$_DFFE_PP_/QN``   ``u_merge0.g_level1[3].u_node.u_skid.spare_q[13]$_DFF_P_/D``
13    0.0430  ``g_tile[5].u_tile/u_result_queue.out_q[17]$_DFFE_PP_/QN``   ``u_merge0.g_level1[2].u_node.u_skid.spare_q[17]$_DFF_P_/D``
14    0.0439  ``g_tile[10].u_tile/u_result_queue.out_q[57]$_DFFE_PP_/QN``  ``u_merge1.g_level1[1].u_node.u_skid.spare_q[57]$_DFF_P_/D``
15    0.0446  ``g_tile[7].u_tile/u_result_queue.out_q[51]$_DFFE_PP_/QN``   ``u_merge0.g_level1[3].u_node.u_skid.spare_q[51]$_DFF_P_/D``
16    0.0454  ``g_tile[8].u_tile/result_slot_q[0]$_DFFE_PP_/QN``           ``u_dispatch.slot_done_slot_q[8][0]$_DFF_P_/D``
17    0.0460  ``g_tile[5].u_tile/u_result_queue.out_q[39]$_DFFE_PP_/QN``   ``u_merge0.g_level1[2].u_node.u_skid.spare_q[39]$_DFF_P_/D``
18    0.0465  ``g_tile[10].u_tile/u_result_queue.out_q[39]$_DFFE_PP_/QN``  ``u_merge1.g_level1[1].u_node.u_skid.spare_q[39]$_DFF_P_/D``
19    0.0473  ``g_tile[7].u_tile/u_result_queue.out_q[54]$_DFFE_PP_/QN``   ``u_merge0.g_level1[3].u_node.u_skid.spare_q[54]$_DFF_P_/D``
20    0.0476  ``g_tile[5].u_tile/u_result_queue.out_q[24]$_DFFE_PP_/QN``   ``u_merge0.g_level1[2].u_node.u_skid.spare_q[24]$_DFF_P_/D``
====  ======  ===========================================================  ============================================================
