# Settings of the ECO that adds the DEFAULT register (release 1.1)

# Instances of the modules that the patch changes. Registers there whose
# inputs differ in structure are proved equal or changed by the solver;
# elsewhere a register whose signature is unchanged keeps its logic, and
# the equivalence check of the result covers them all.
ECO_SCOPE := u_control.u_regs. u_result.

# Prefix of the names of new gates and nets
ECO_PREFIX := eco1_
