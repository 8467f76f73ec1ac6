#include "verilated.h"

// assertion failures so far; the run needs +verilator+error+limit so that a failure does not stop it
extern "C" int rls_control_hold_errors() {
    return Verilated::threadContextp()->errorCount();
}
