/^ sg13g2_buf_[0-9]* [^ ]* (\.A([^)]*),$/{
N
s/^ sg13g2_buf_[0-9]* \([^ ]*\) (\.A(\([^)]*\)),\n\( *\)\.X(dispatch_ready));/ sg13g2_inv_2 \1 (.A(\2),\n\3.Y(dispatch_ready));/
}
