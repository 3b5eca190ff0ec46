  // Equivalences the register correspondence needs: e5_lookup outside reset,
  // and each request slot's group and ready flag while the slot holds a request.
  always @* begin
    e5_lookup_live: assert ((gold{e5_lookup[0:0]} & ~gold{rst_q[0:0]}) == (gate{e5_lookup[0:0]} & ~gate{rst_q[0:0]}));
    ready_live: assert ((gold{u_miss_buffer.req_ready[39:0]} & gold{u_miss_buffer.req_valid[39:0]}) ==
                        (gate{u_miss_buffer.req_ready[39:0]} & gate{u_miss_buffer.req_valid[39:0]}));
    group_live_0: assert ((gold{u_miss_buffer.g_request[0].group_q[5:0]} & {6{gold{u_miss_buffer.req_valid[39:0]}[0]}}) ==
                         (gate{u_miss_buffer.g_request[0].group_q[5:0]} & {6{gate{u_miss_buffer.req_valid[39:0]}[0]}}));
    group_live_1: assert ((gold{u_miss_buffer.g_request[1].group_q[5:0]} & {6{gold{u_miss_buffer.req_valid[39:0]}[1]}}) ==
                         (gate{u_miss_buffer.g_request[1].group_q[5:0]} & {6{gate{u_miss_buffer.req_valid[39:0]}[1]}}));
    group_live_2: assert ((gold{u_miss_buffer.g_request[2].group_q[5:0]} & {6{gold{u_miss_buffer.req_valid[39:0]}[2]}}) ==
                         (gate{u_miss_buffer.g_request[2].group_q[5:0]} & {6{gate{u_miss_buffer.req_valid[39:0]}[2]}}));
    group_live_3: assert ((gold{u_miss_buffer.g_request[3].group_q[5:0]} & {6{gold{u_miss_buffer.req_valid[39:0]}[3]}}) ==
                         (gate{u_miss_buffer.g_request[3].group_q[5:0]} & {6{gate{u_miss_buffer.req_valid[39:0]}[3]}}));
    group_live_4: assert ((gold{u_miss_buffer.g_request[4].group_q[5:0]} & {6{gold{u_miss_buffer.req_valid[39:0]}[4]}}) ==
                         (gate{u_miss_buffer.g_request[4].group_q[5:0]} & {6{gate{u_miss_buffer.req_valid[39:0]}[4]}}));
    group_live_5: assert ((gold{u_miss_buffer.g_request[5].group_q[5:0]} & {6{gold{u_miss_buffer.req_valid[39:0]}[5]}}) ==
                         (gate{u_miss_buffer.g_request[5].group_q[5:0]} & {6{gate{u_miss_buffer.req_valid[39:0]}[5]}}));
    group_live_6: assert ((gold{u_miss_buffer.g_request[6].group_q[5:0]} & {6{gold{u_miss_buffer.req_valid[39:0]}[6]}}) ==
                         (gate{u_miss_buffer.g_request[6].group_q[5:0]} & {6{gate{u_miss_buffer.req_valid[39:0]}[6]}}));
    group_live_7: assert ((gold{u_miss_buffer.g_request[7].group_q[5:0]} & {6{gold{u_miss_buffer.req_valid[39:0]}[7]}}) ==
                         (gate{u_miss_buffer.g_request[7].group_q[5:0]} & {6{gate{u_miss_buffer.req_valid[39:0]}[7]}}));
    group_live_8: assert ((gold{u_miss_buffer.g_request[8].group_q[5:0]} & {6{gold{u_miss_buffer.req_valid[39:0]}[8]}}) ==
                         (gate{u_miss_buffer.g_request[8].group_q[5:0]} & {6{gate{u_miss_buffer.req_valid[39:0]}[8]}}));
    group_live_9: assert ((gold{u_miss_buffer.g_request[9].group_q[5:0]} & {6{gold{u_miss_buffer.req_valid[39:0]}[9]}}) ==
                         (gate{u_miss_buffer.g_request[9].group_q[5:0]} & {6{gate{u_miss_buffer.req_valid[39:0]}[9]}}));
    group_live_10: assert ((gold{u_miss_buffer.g_request[10].group_q[5:0]} & {6{gold{u_miss_buffer.req_valid[39:0]}[10]}}) ==
                         (gate{u_miss_buffer.g_request[10].group_q[5:0]} & {6{gate{u_miss_buffer.req_valid[39:0]}[10]}}));
    group_live_11: assert ((gold{u_miss_buffer.g_request[11].group_q[5:0]} & {6{gold{u_miss_buffer.req_valid[39:0]}[11]}}) ==
                         (gate{u_miss_buffer.g_request[11].group_q[5:0]} & {6{gate{u_miss_buffer.req_valid[39:0]}[11]}}));
    group_live_12: assert ((gold{u_miss_buffer.g_request[12].group_q[5:0]} & {6{gold{u_miss_buffer.req_valid[39:0]}[12]}}) ==
                         (gate{u_miss_buffer.g_request[12].group_q[5:0]} & {6{gate{u_miss_buffer.req_valid[39:0]}[12]}}));
    group_live_13: assert ((gold{u_miss_buffer.g_request[13].group_q[5:0]} & {6{gold{u_miss_buffer.req_valid[39:0]}[13]}}) ==
                         (gate{u_miss_buffer.g_request[13].group_q[5:0]} & {6{gate{u_miss_buffer.req_valid[39:0]}[13]}}));
    group_live_14: assert ((gold{u_miss_buffer.g_request[14].group_q[5:0]} & {6{gold{u_miss_buffer.req_valid[39:0]}[14]}}) ==
                         (gate{u_miss_buffer.g_request[14].group_q[5:0]} & {6{gate{u_miss_buffer.req_valid[39:0]}[14]}}));
    group_live_15: assert ((gold{u_miss_buffer.g_request[15].group_q[5:0]} & {6{gold{u_miss_buffer.req_valid[39:0]}[15]}}) ==
                         (gate{u_miss_buffer.g_request[15].group_q[5:0]} & {6{gate{u_miss_buffer.req_valid[39:0]}[15]}}));
    group_live_16: assert ((gold{u_miss_buffer.g_request[16].group_q[5:0]} & {6{gold{u_miss_buffer.req_valid[39:0]}[16]}}) ==
                         (gate{u_miss_buffer.g_request[16].group_q[5:0]} & {6{gate{u_miss_buffer.req_valid[39:0]}[16]}}));
    group_live_17: assert ((gold{u_miss_buffer.g_request[17].group_q[5:0]} & {6{gold{u_miss_buffer.req_valid[39:0]}[17]}}) ==
                         (gate{u_miss_buffer.g_request[17].group_q[5:0]} & {6{gate{u_miss_buffer.req_valid[39:0]}[17]}}));
    group_live_18: assert ((gold{u_miss_buffer.g_request[18].group_q[5:0]} & {6{gold{u_miss_buffer.req_valid[39:0]}[18]}}) ==
                         (gate{u_miss_buffer.g_request[18].group_q[5:0]} & {6{gate{u_miss_buffer.req_valid[39:0]}[18]}}));
    group_live_19: assert ((gold{u_miss_buffer.g_request[19].group_q[5:0]} & {6{gold{u_miss_buffer.req_valid[39:0]}[19]}}) ==
                         (gate{u_miss_buffer.g_request[19].group_q[5:0]} & {6{gate{u_miss_buffer.req_valid[39:0]}[19]}}));
    group_live_20: assert ((gold{u_miss_buffer.g_request[20].group_q[5:0]} & {6{gold{u_miss_buffer.req_valid[39:0]}[20]}}) ==
                         (gate{u_miss_buffer.g_request[20].group_q[5:0]} & {6{gate{u_miss_buffer.req_valid[39:0]}[20]}}));
    group_live_21: assert ((gold{u_miss_buffer.g_request[21].group_q[5:0]} & {6{gold{u_miss_buffer.req_valid[39:0]}[21]}}) ==
                         (gate{u_miss_buffer.g_request[21].group_q[5:0]} & {6{gate{u_miss_buffer.req_valid[39:0]}[21]}}));
    group_live_22: assert ((gold{u_miss_buffer.g_request[22].group_q[5:0]} & {6{gold{u_miss_buffer.req_valid[39:0]}[22]}}) ==
                         (gate{u_miss_buffer.g_request[22].group_q[5:0]} & {6{gate{u_miss_buffer.req_valid[39:0]}[22]}}));
    group_live_23: assert ((gold{u_miss_buffer.g_request[23].group_q[5:0]} & {6{gold{u_miss_buffer.req_valid[39:0]}[23]}}) ==
                         (gate{u_miss_buffer.g_request[23].group_q[5:0]} & {6{gate{u_miss_buffer.req_valid[39:0]}[23]}}));
    group_live_24: assert ((gold{u_miss_buffer.g_request[24].group_q[5:0]} & {6{gold{u_miss_buffer.req_valid[39:0]}[24]}}) ==
                         (gate{u_miss_buffer.g_request[24].group_q[5:0]} & {6{gate{u_miss_buffer.req_valid[39:0]}[24]}}));
    group_live_25: assert ((gold{u_miss_buffer.g_request[25].group_q[5:0]} & {6{gold{u_miss_buffer.req_valid[39:0]}[25]}}) ==
                         (gate{u_miss_buffer.g_request[25].group_q[5:0]} & {6{gate{u_miss_buffer.req_valid[39:0]}[25]}}));
    group_live_26: assert ((gold{u_miss_buffer.g_request[26].group_q[5:0]} & {6{gold{u_miss_buffer.req_valid[39:0]}[26]}}) ==
                         (gate{u_miss_buffer.g_request[26].group_q[5:0]} & {6{gate{u_miss_buffer.req_valid[39:0]}[26]}}));
    group_live_27: assert ((gold{u_miss_buffer.g_request[27].group_q[5:0]} & {6{gold{u_miss_buffer.req_valid[39:0]}[27]}}) ==
                         (gate{u_miss_buffer.g_request[27].group_q[5:0]} & {6{gate{u_miss_buffer.req_valid[39:0]}[27]}}));
    group_live_28: assert ((gold{u_miss_buffer.g_request[28].group_q[5:0]} & {6{gold{u_miss_buffer.req_valid[39:0]}[28]}}) ==
                         (gate{u_miss_buffer.g_request[28].group_q[5:0]} & {6{gate{u_miss_buffer.req_valid[39:0]}[28]}}));
    group_live_29: assert ((gold{u_miss_buffer.g_request[29].group_q[5:0]} & {6{gold{u_miss_buffer.req_valid[39:0]}[29]}}) ==
                         (gate{u_miss_buffer.g_request[29].group_q[5:0]} & {6{gate{u_miss_buffer.req_valid[39:0]}[29]}}));
    group_live_30: assert ((gold{u_miss_buffer.g_request[30].group_q[5:0]} & {6{gold{u_miss_buffer.req_valid[39:0]}[30]}}) ==
                         (gate{u_miss_buffer.g_request[30].group_q[5:0]} & {6{gate{u_miss_buffer.req_valid[39:0]}[30]}}));
    group_live_31: assert ((gold{u_miss_buffer.g_request[31].group_q[5:0]} & {6{gold{u_miss_buffer.req_valid[39:0]}[31]}}) ==
                         (gate{u_miss_buffer.g_request[31].group_q[5:0]} & {6{gate{u_miss_buffer.req_valid[39:0]}[31]}}));
    group_live_32: assert ((gold{u_miss_buffer.g_request[32].group_q[5:0]} & {6{gold{u_miss_buffer.req_valid[39:0]}[32]}}) ==
                         (gate{u_miss_buffer.g_request[32].group_q[5:0]} & {6{gate{u_miss_buffer.req_valid[39:0]}[32]}}));
    group_live_33: assert ((gold{u_miss_buffer.g_request[33].group_q[5:0]} & {6{gold{u_miss_buffer.req_valid[39:0]}[33]}}) ==
                         (gate{u_miss_buffer.g_request[33].group_q[5:0]} & {6{gate{u_miss_buffer.req_valid[39:0]}[33]}}));
    group_live_34: assert ((gold{u_miss_buffer.g_request[34].group_q[5:0]} & {6{gold{u_miss_buffer.req_valid[39:0]}[34]}}) ==
                         (gate{u_miss_buffer.g_request[34].group_q[5:0]} & {6{gate{u_miss_buffer.req_valid[39:0]}[34]}}));
    group_live_35: assert ((gold{u_miss_buffer.g_request[35].group_q[5:0]} & {6{gold{u_miss_buffer.req_valid[39:0]}[35]}}) ==
                         (gate{u_miss_buffer.g_request[35].group_q[5:0]} & {6{gate{u_miss_buffer.req_valid[39:0]}[35]}}));
    group_live_36: assert ((gold{u_miss_buffer.g_request[36].group_q[5:0]} & {6{gold{u_miss_buffer.req_valid[39:0]}[36]}}) ==
                         (gate{u_miss_buffer.g_request[36].group_q[5:0]} & {6{gate{u_miss_buffer.req_valid[39:0]}[36]}}));
    group_live_37: assert ((gold{u_miss_buffer.g_request[37].group_q[5:0]} & {6{gold{u_miss_buffer.req_valid[39:0]}[37]}}) ==
                         (gate{u_miss_buffer.g_request[37].group_q[5:0]} & {6{gate{u_miss_buffer.req_valid[39:0]}[37]}}));
    group_live_38: assert ((gold{u_miss_buffer.g_request[38].group_q[5:0]} & {6{gold{u_miss_buffer.req_valid[39:0]}[38]}}) ==
                         (gate{u_miss_buffer.g_request[38].group_q[5:0]} & {6{gate{u_miss_buffer.req_valid[39:0]}[38]}}));
    group_live_39: assert ((gold{u_miss_buffer.g_request[39].group_q[5:0]} & {6{gold{u_miss_buffer.req_valid[39:0]}[39]}}) ==
                         (gate{u_miss_buffer.g_request[39].group_q[5:0]} & {6{gate{u_miss_buffer.req_valid[39:0]}[39]}}));
  end
