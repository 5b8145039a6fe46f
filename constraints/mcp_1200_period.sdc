# Moncalieri-MCP core clock period, 1.2 GHz grade
# Both modes read it ahead of their own constraints: the core clock in functional mode, and the bound on the crossings and resets in both.
set core_period 833
