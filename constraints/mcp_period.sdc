# Moncalieri-MCP core clock period, release 1.0 grade (1.125 GHz)
# Both modes read it ahead of their own constraints: the core clock in functional mode, and the bound on the crossings and resets in both.
set core_period 889
