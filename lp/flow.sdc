# The flow's entry to the production revision's constraints. The stock flow copies this file
# among its results, where eco/func.sdc's path to the base constraints would not resolve, so it
# reads eco/func.sdc by the absolute path that lp/config.mk exports.
source $::env(FDE_SDC)
