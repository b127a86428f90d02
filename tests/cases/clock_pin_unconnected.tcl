# one store buffer register loses its clock net, as a leaf left out of the tree would
set register [[ord::get_db_block] findInst {u_store/buffer[1].value[221]$_DFF_P_}]
[$register findITerm CLK] disconnect
