# Metal-only trial on release 1.1: no change of function
pair g_lane??0??.*
pair u_merge.*
pair u_apb_regs.*
clock u_apb_regs.*
