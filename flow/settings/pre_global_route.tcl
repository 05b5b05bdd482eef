# Global routing layers

# Apply the layer adjustments again, since only the floorplan step reads them
source $::env(PLATFORM_DIR)/fastroute.tcl

# Keep the repair to failing paths
source [file join [file dirname [info script]] late_repair.tcl]
