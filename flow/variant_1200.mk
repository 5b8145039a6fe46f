# Moncalieri-MCP layout settings of the 1.2 GHz grade
# The grade takes every setting of release 1.0 and changes only those below.

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk
