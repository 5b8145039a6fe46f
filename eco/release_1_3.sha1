# sha1 of each level's release 1.3 synthesized netlist, final DEF and final netlist, from the release run of b342490
1478d0ef927a8e799a8ca442dedaa2d349d03820  mcp/synth.v
f6e325534d8a757db3250aba7551b2d1f9c112f3  mcp/final.def
3bd322b780bfbaa8e6313c7dbc2340180193708e  mcp/final.v
adc674ecb3c24099cf29779bc51f013b6aa11e08  mcp_1200/synth.v
a3db2a19cbcd59546585a915c68c0364249e8e5c  mcp_1200/final.def
d94e36bf2c9b8c2326d34e90dc04c47fad240f78  mcp_1200/final.v
3d17815155c3eb6adf89724b5f0f22ba241c25b5  mcp_1lane/synth.v
6bd15cc30a005282582196e3fa0adaddf71917b2  mcp_1lane/final.def
4f4c2b0da27f65f292b5f06edd7c3f5ff9c32ca7  mcp_1lane/final.v
