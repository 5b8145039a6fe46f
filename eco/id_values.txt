# ID value at 0x0F8 of each level's metal revision 1, in hexadecimal, read by eco/eco.mk
# Bits 31:16 block code 0x4D43, 15:12 level, 11:8 lane count, 7:4 reserved, 3:0 metal revision
mcp 4D430201
mcp_1200 4D431201
mcp_1lane 4D432101
