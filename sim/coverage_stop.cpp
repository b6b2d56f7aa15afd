// Replacement $stop handler for the coverage build.
#include "verilated.h"
#include "verilated_cov.h"

// A failing case ends in $fatal, which exits before the generated main
// writes coverage, so the data is written here first.
void vl_stop(const char* filename, int linenum, const char* hier) VL_MT_UNSAFE {
    if (Verilated::threadContextp()->gotFinish()) return;
    Verilated::threadContextp()->coveragep()->write();
    vl_fatal(filename, linenum, hier, "Verilog $stop");
}
