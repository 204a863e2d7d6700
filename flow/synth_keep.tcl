# Register-file hierarchy

# Give the elaborated register file its plain module name and keep it, so
# that its cells stay under u_merge.u_regfile for the floorplan's fence.
foreach module [tee -q -s result.string select -list-mod jxl_bsd_cost_regfile*] {
  yosys rename $module jxl_bsd_cost_regfile
  yosys chtype -map $module jxl_bsd_cost_regfile
}
setattr -mod -set keep_hierarchy 1 jxl_bsd_cost_regfile

# Case-statement ROMs

# The front end makes a ROM of each function's case statement. Map them to
# logic here, before memory_dff can fold the register that addresses one
# into its read port: that moves the register behind the ROM, and the
# register no longer matches the RTL.
memory_collect {m:$auto$proc_rom*}
memory_map -rom-only
