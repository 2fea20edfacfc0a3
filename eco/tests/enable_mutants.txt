# Clock gate enable mutants: gate kind, file of the ECO RTL, gate instance
sum        modular_adder.v  u_sum_gate
result     modular_adder.v  u_result_gate
held_word  control_regs.v   u_held_word_gate
held_data  control_regs.v   u_held_data_gate
row_base   control_regs.v   u_row_base_gate
r          control_regs.v   u_r_gate
u1         control_regs.v   u_u1_gate
u_prime    control_regs.v   u_u_prime_gate
read       control_regs.v   u_read_gate
