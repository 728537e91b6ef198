u_key_unit.select_error_q
u_config.u_counters.g_counter[4].count[0]
u_config.u_counters.g_counter[4].count[1]
u_config.u_counters.g_counter[4].count[2]
u_config.u_counters.g_counter[4].count[3]
u_config.u_counters.g_counter[4].count[4]
u_config.u_counters.g_counter[4].count[5]
u_config.u_counters.g_counter[4].count[6]
u_config.u_counters.g_counter[4].count[7]
u_config.u_counters.g_counter[4].count[8]
u_config.u_counters.g_counter[4].count[9]
u_config.u_counters.g_counter[4].count[10]
u_config.u_counters.g_counter[4].count[11]
u_config.u_counters.g_counter[4].count[12]
u_config.u_counters.g_counter[4].count[13]
u_config.u_counters.g_counter[4].count[14]
u_config.u_counters.g_counter[4].count[15]
u_config.acknowledge_rdata[0]
u_config.acknowledge_rdata[1]
u_config.acknowledge_rdata[2]
u_config.acknowledge_rdata[3]
u_config.acknowledge_rdata[4]
u_config.acknowledge_rdata[5]
u_config.acknowledge_rdata[6]
u_config.acknowledge_rdata[7]
u_config.acknowledge_rdata[8]
u_config.acknowledge_rdata[9]
u_config.acknowledge_rdata[10]
u_config.acknowledge_rdata[11]
u_config.acknowledge_rdata[12]
u_config.acknowledge_rdata[13]
u_config.acknowledge_rdata[14]
u_config.acknowledge_rdata[15]
u_config.acknowledge_error
u_key_unit.ready_q
