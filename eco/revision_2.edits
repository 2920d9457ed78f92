# revision 2: ID[15:8] from 0x01 to 0x02 and IDCODE[31:28] from 0 to 1, as eco/revision_2.patch
tie u_revision/g_id[0].g_pair.u_tie_* 0
tie u_revision/g_id[1].g_pair.u_tie_* 1
tie u_revision/g_idcode[0].g_pair.u_tie_* 1

# a delay cell in front of the tile input with the least hold slack at FF
spare HB4xp67 hold
