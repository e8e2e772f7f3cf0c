# Takes one snapshot macro's VDD pin off its net
set inst [[ord::get_db_block] findInst {u_snapshot.g_band\[2\].g_half\[0\].u_memory.u_macro}]
[$inst findITerm VDD] disconnect
